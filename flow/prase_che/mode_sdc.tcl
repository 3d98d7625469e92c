# prase_che constraints of one mode, as sign-off reads them

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/block.tcl
foreach part {common design checks} {
  source $flow_dir/lib/$part.tcl
}
set results [flow_setting RESULTS]
if {![info exists view_name]} {
  set view_name $design
}
set mode [flow_setting SIGNOFF_MODE]
set handoff [file join $results handoff]
set_thread_count $threads

read_stage final

set ::clock_tree_built 1
foreach sdc [flow_setting SDC] {
  read_sdc $sdc
}
write_sdc -digits 4 [file join $handoff ${view_name}_$mode.sdc]
