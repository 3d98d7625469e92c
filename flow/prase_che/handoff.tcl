# prase_che views for the chip: netlist, parasitics, abstract and constraints

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/block.tcl
foreach part {common design checks} {
  source $flow_dir/lib/$part.tcl
}
set results [flow_setting RESULTS]
if {![info exists view_name]} {
  set view_name $design
}
set handoff [file join $results handoff]
file mkdir $handoff
set_thread_count $threads

read_stage final
set ::clock_tree_built 1
foreach sdc [flow_setting SDC] {
  read_constraints $sdc
}
read_wire_values

# netlist without fill
write_verilog -remove_cells $filler_cells [file join $handoff $view_name.v]

# parasitics
# The router's extraction rules hold one model, so the slow and the fast
# files hold the same extraction; the corners differ by their libraries.
# The layout is flat and its cells keep the RTL's hierarchy in their names
# (u_accumulator/_1870_), so a '/' in a name is no divider. The files are
# written with '|' as the divider, or a reader looks such names up as
# hierarchical ones and finds none.
extract_parasitics -ext_model_file $extraction_rules
foreach corner $corners {
  set spef [file join $handoff ${view_name}_$corner.spef]
  write_spef $spef.tmp
  set source [open $spef.tmp]
  set target [open $spef w]
  set header 1
  while {[gets $source line] >= 0} {
    if {$header && [regexp {^\*DIVIDER /\s*$} $line]} {
      set line "*DIVIDER |"
      set header 0
    }
    puts $target $line
  }
  close $source
  close $target
  file delete $spef.tmp
  if {$header} {
    flow_fail "$spef has no divider line to set"
  }
}

write_abstract_lef [file join $handoff $view_name.lef]
