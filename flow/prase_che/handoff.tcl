# prase_che views for the chip: netlist, parasitics, abstract and constraints

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/prase_che/setup.tcl
foreach part {common design checks} {
  source $flow_dir/lib/$part.tcl
}
set results [flow_setting RESULTS]
set handoff [file join $results handoff]
file mkdir $handoff
set_thread_count $threads

read_stage final
set ::clock_tree_built 1
read_constraints [flow_setting SDC]
read_wire_values

# netlist without fill
write_verilog -remove_cells $filler_cells [file join $handoff $design.v]

# parasitics
# The router's extraction rules hold one model, so the slow and the fast
# files hold the same extraction; the corners differ by their libraries.
extract_parasitics -ext_model_file $extraction_rules
foreach corner $corners {
  write_spef [file join $handoff ${design}_$corner.spef]
}

write_abstract_lef [file join $handoff $design.lef]
write_sdc -digits 4 [file join $handoff $design.sdc]
