# prase_che routing: global route, repairs, antennas, fill, detailed route

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/block.tcl
foreach part {common design checks clocks} {
  source $flow_dir/lib/$part.tcl
}
set results [flow_setting RESULTS]
set sdc [flow_setting SDC]
set_thread_count $threads

read_stage clock
set ::clock_tree_built 1
read_constraints $sdc
read_wire_values
set_dont_use $dont_use
set_extraction_rules_file $extraction_rules

# Each step's figures go to figures.txt as the stage runs.
file mkdir [file join $results route]
set figures_file [file join $results route figures.txt]
close [open $figures_file w]
set overflow unknown
set violations -

proc note_figures {step} {
  set line [format "%-16s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %8.3f  overflow %-6s DRC %-6s area %.0f um2, %.1f %%" \
    $step [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min] $::overflow $::violations \
    [expr {[rsz::design_area] * 1e12}] [expr {100 * [rsz::utilization]}]]
  puts "figures: $line"
  set file [open $::figures_file a]
  puts $file $line
  close $file
}

# The global router prints its congestion table; the last row holds the
# overflow over all layers. Its rounds against congestion are set, since by
# default it stops once two rounds gain little, which left a few tracks over.
proc route_globally {report} {
  sta::redirect_string_begin
  set status [catch {global_route -verbose -congestion_iterations 100 \
    -congestion_report_file $report} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  set ::overflow unknown
  foreach line [split $text \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
      set ::overflow $total
    }
  }
  if {$status} {
    note_figures global_route
    flow_fail "global routing stopped with overflow $::overflow: $message"
  }
  if {$::overflow ne "0"} {
    note_figures global_route
    flow_fail "global routing left overflow $::overflow"
  }
}

# port diodes
# The block's abstract carries no antenna values, so the chip's antenna check
# can't see the gates behind the inputs. Each input with a load gets a diode
# beside its pin.
set block [ord::get_db_block]
set core [$block getCoreArea]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set x_limit [expr {[$core xMax] - [$diode_master getWidth]}]
set y_limit [expr {[$core yMax] - [$diode_master getHeight]}]
set diode_count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"
      || $net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), $x_limit)}]
  set y [expr {min(max([$box yMin], [$core yMin]), $y_limit)}]
  set diode [odb::dbInst_create $block $diode_master port_diode_$diode_count]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  # the port's net is held against repair since the clock stage
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $held
  incr diode_count
}
puts "antenna: $diode_count port diodes"
global_connect
detailed_placement
set_dont_touch [get_cells port_diode_*]

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
route_globally [file join $results route congestion.rpt]
estimate_parasitics -global_routing
note_figures global_route

# repairs on global routes
repair_design_free $repair_free_pins $slew_margin
repair_timing -setup -setup_margin $setup_margin
if {$limits_after_timing > 0} {
  repair_design_free $repair_free_pins $limits_after_timing
}
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement
route_globally [file join $results route congestion_repaired.rpt]
estimate_parasitics -global_routing
note_figures repaired
report_stage global_route
save_stage global_route

# Detailed routing starts only near timing closure: setup within 1% of the
# core period, and hold no more than 20 ps short.
set setup_floor [expr {-0.01 * [get_property [get_clocks core_clk] period]}]
set hold_floor -0.02
if {[sta::worst_slack -max] < $setup_floor || [sta::worst_slack -min] < $hold_floor} {
  flow_fail "timing on global routes is not near closure: setup [sta::worst_slack -max], hold [sta::worst_slack -min] ns"
}

# antennas on global routes
repair_antennas $antenna_diode
global_connect
detailed_placement
check_placement
route_globally [file join $results route congestion_antennas.rpt]
puts "antenna: [check_antennas -report_file [file join $results route antennas_global.rpt]] nets left on global routes"

# fill
# Plain fill cells only: IHP's decap cells break Metal1 spacing (M1.b).
filler_placement $filler_cells
global_connect
check_placement
check_supply_pins

# detailed route
detailed_route -output_drc [file join $results route drc.rpt] -verbose 1
set violations [detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file [file join $results route antennas.rpt]]
puts "antenna: $antenna_nets nets left after detailed routing"
check_placement
check_supply_pins

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage final
write_verilog [stage_path final v]

# final timing on extracted wires
# The timer takes the extraction through a SPEF file.
extract_parasitics -ext_model_file $extraction_rules
write_spef [stage_path final spef]
read_spef [stage_path final spef]
note_figures final
check_constrained_endpoints
report_stage final
report_to [file join $results final clock.rpt] {
  report_clock_figures {core_clk hclk} $corners
}
report_to [file join $results final limits.rpt] {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# A route with violations or broken limits stays on disk for a look, and
# fails the stage.
set limits [open [file join $results final limits.rpt]]
set broken_limits [regexp -all {VIOLATED} [read $limits]]
close $limits
if {$violations > 0 || $antenna_nets > 0 || $broken_limits > 0} {
  flow_fail "detailed routing left $violations violations, $antenna_nets antenna nets and $broken_limits broken limits"
}
