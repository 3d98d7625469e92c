# prase_che clock trees and timing repair

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/block.tcl
foreach part {common design checks clocks} {
  source $flow_dir/lib/$part.tcl
}
set results [flow_setting RESULTS]
set sdc [flow_setting SDC]
set_thread_count $threads

read_stage place
read_constraints $sdc
read_wire_values
set_dont_use $dont_use

# port buffers and limits before the tree
# The placement left the long nets of resets and enables, and the scan
# enable tree's leaves, to this repair.
buffer_ports
estimate_parasitics -placement
repair_design_free $repair_free_pins $slew_margin

# Timing repair may remap a gate onto a port's own net and so bypass its
# buffer, so the nets between the ports and their buffers stay as they are.
set port_nets {}
foreach port [get_ports -filter "direction != inout"] {
  if {[get_name $port] ni [list core_clk hclk $power_net $ground_net]} {
    lappend port_nets [get_nets -of_objects $port]
  }
}
set_dont_touch $port_nets
global_connect
detailed_placement

# clock trees
# The core_clk pin lies on the south edge, so the tree's root stands in the
# spine's south segment.
set tree_options {}
if {$clock_leaf_buffer ne ""} {
  lappend tree_options -sink_clustering_buffer $clock_leaf_buffer
}
clock_tree_synthesis -sink_clustering_size $clock_fanout -max_skew $clock_max_skew {*}$tree_options
set macro_clocks [hang_macro_clocks_early $macro_clock_pin $macro_clock_lead $clock_fanout \
  $macro_clock_reach]
global_connect
detailed_placement

# propagated clocks
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints $sdc
estimate_parasitics -placement

set figures [file join $results clock clock.rpt]
file mkdir [file dirname $figures]
report_to $figures {
  foreach line $macro_clocks {
    lassign $line macro leaf net before
    puts [format "%-28s leaf %s on %s, clock %.3f ns before, %.3f ns now (slow)" \
      $macro $leaf $net $before [late_arrival $macro/$macro_clock_pin]]
  }
  report_clock_figures {core_clk hclk} $corners
}

# setup at the slow corner, hold at both
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement
check_supply_pins

estimate_parasitics -placement
check_constrained_endpoints
report_stage clock
report_to [file join $results clock clock_repaired.rpt] {
  report_clock_figures {core_clk hclk} $corners
}
save_stage clock
