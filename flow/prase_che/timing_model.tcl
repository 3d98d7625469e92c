# prase_che timing model of one corner

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/block.tcl
foreach part {common design checks} {
  source $flow_dir/lib/$part.tcl
}
set results [flow_setting RESULTS]
if {![info exists view_name]} {
  set view_name $design
}
set corner [flow_setting CORNER]
set handoff [file join $results handoff]
set_thread_count $threads

# Only this corner's libraries are loaded: with both, the fast model takes
# the slow corner's clock-to-output.
if {$corner ni $corners} {
  flow_fail "no corner $corner"
}
set corners [list $corner]
read_stage final

# The driving cells of the ports are left out, as the model would count the
# clock port's driver into every arc; the chip gives its own.
set text ""
foreach sdc [flow_setting SDC] {
  set source [open $sdc]
  append text [read $source] \n
  close $source
}
set model_sdc [file join $handoff ${view_name}_model.sdc]
set target [open $model_sdc w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $target $line
  }
}
close $target
set ::clock_tree_built 1
read_constraints $model_sdc
read_wire_values

extract_parasitics -ext_model_file $extraction_rules
write_timing_model -corner $corner -library_name ${view_name}_$corner [file join $handoff ${view_name}_$corner.lib]
