# prase_che_l4 second stepping: the functional change on spare cells, in metal

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/block.tcl
foreach part {common design checks} {
  source $flow_dir/lib/$part.tcl
}
source [file join [file dirname [file normalize [info script]]] spare_eco.tcl]
set results [flow_setting RESULTS]
set base_results [flow_setting BASE_RESULTS]
set_thread_count $threads

read_views
read_db [file join $base_results final $design.odb]
set ::clock_tree_built 1
read_constraints [flow_setting SDC]
read_wire_values
set_extraction_rules_file $extraction_rules
set block [ord::get_db_block]

set eco_dir [file join $results eco]
file mkdir $eco_dir
set figures_file [file join $eco_dir figures.txt]
close [open $figures_file w]

proc note {line} {
  puts "eco: $line"
  set file [open $::figures_file a]
  puts $file $line
  close $file
}

proc note_timing {step} {
  note [format "%-6s setup WNS %6.3f ns (slow), hold WNS %6.3f ns (fast)" \
    $step [sta::worst_slack -max] [sta::worst_slack -min]]
}

set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# pilot elements leave with LLR (0, 0)
# In every lane the LLR stage's pass flag is replaced, where it reaches the
# decision_llr registers alone, by the flag with the pilot bit cleared:
# pass_pilot = !(!pass | pilot), and its complement where the flag enters
# inverted. The posterior and error paths keep the old flag.
foreach lane {0 1 2 3} {
  set prefix "g_lane\\\[$lane\\\].u_lane"
  set pass [pin_net "$prefix/sum_pass_e\$_DFF_PN0_" Q]
  set pilot [pin_net "$prefix/sum_pilot\$_DFF_PN0_" Q]
  lassign [entry_pins $pass "$prefix/decision_llr"] entries nets
  if {![llength $entries]} {
    flow_fail "lane $lane: the pass flag reaches no decision_llr register alone"
  }
  set pass_inverted [chain_net_with_room $nets 1]
  set loads {}
  foreach item $entries {
    lappend loads [lindex $item 0]
  }
  if {$pass_inverted eq ""} {
    set pass_inverted [spare_gate sg13g2_inv_1 [dict create A $pass] lane${lane}_pass_n $loads]
  }
  set kept [spare_gate sg13g2_nor2_1 [dict create A $pass_inverted B $pilot] lane${lane}_pass_data $loads]
  set kept_inverted [spare_gate sg13g2_inv_1 [dict create A $kept] lane${lane}_pass_data_n $loads]
  foreach item $entries {
    lassign $item iterm inverted
    move_pin $iterm [expr {$inverted ? $kept_inverted : $kept}]
    note "lane $lane: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to [expr {$inverted ? "eco_lane${lane}_pass_data_n" : "eco_lane${lane}_pass_data"}]"
  }
}

# the drop count holds at 255
# The count's enable is replaced, where it reaches the count alone, by
# enable & !full, with full the AND of the eight count bits.
set slave u_control/u_ahb_slave
set count {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend count [pin_net "$slave/err_count\\\[$bit\\\]\$_DFFE_PN0P_" Q]
}
set count_loads {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend count_loads [[find_inst "$slave/err_count\\\[$bit\\\]\$_DFFE_PN0P_"] findITerm D]
}
# The enable's complement is the NAND of report_valid and the cause decode,
# found by its name in the grade's synthesized netlist and checked by its
# driver.
set enable_inverted [find_net $slave/_0056_]
set enable_driver [driver_inst $enable_inverted]
if {$enable_driver eq "" || ![string match sg13g2_nand2_* [[$enable_driver getMaster] getName]]} {
  flow_fail "$slave/_0056_ is not driven by a NAND2"
}
lassign [entry_pins $enable_inverted "$slave/err_count"] entries nets
if {[llength $entries] < 2} {
  flow_fail "the drop enable reaches the count through [llength $entries] pins, not the expected two or more"
}
set pairs {}
foreach {low high} {0 1 2 3 4 5 6 7} {
  lappend pairs [spare_gate sg13g2_nand2_1 [dict create A [lindex $count $low] B [lindex $count $high]] \
    count_${low}${high}_n $count_loads]
}
set low_full [spare_gate sg13g2_nor2_1 [dict create A [lindex $pairs 0] B [lindex $pairs 1]] count_low_full $count_loads]
set high_full [spare_gate sg13g2_nor2_1 [dict create A [lindex $pairs 2] B [lindex $pairs 3]] count_high_full $count_loads]
set full [spare_gate sg13g2_and2_1 [dict create A $low_full B $high_full] count_full $count_loads]
set loads {}
foreach item $entries {
  lappend loads [lindex $item 0]
}
set complement [chain_net_with_room $nets 0]
if {$complement eq ""} {
  flow_fail "no net of the drop enable's complement can take another load"
}
set enable [spare_gate sg13g2_nor2_1 [dict create A $complement B $full] count_enable $loads]
set enable_n [spare_gate sg13g2_inv_1 [dict create A $enable] count_enable_n $loads]
foreach item $entries {
  lassign $item iterm inverted
  # inverted from the enable's complement is the enable itself
  move_pin $iterm [expr {$inverted ? $enable : $enable_n}]
  note "count: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to [expr {$inverted ? "eco_count_enable" : "eco_count_enable_n"}]"
}

# REVISION at 0x01C reads 1
# Word address 7 was the one word below 0x020 that the legal decode left
# out, through the term that is high there (address bits 4 to 2 all high),
# which is found by its name in the grade's synthesized netlist and checked
# by its driver and its one load, the decode's OR. That input of the OR is
# tied low, and the read data's bit 0 takes address 7 as a 1.
set seven [find_net $slave/_0010_]
set seven_driver [driver_inst $seven]
if {$seven_driver eq "" || ![string match sg13g2_nor3_* [[$seven_driver getMaster] getName]]} {
  flow_fail "$slave/_0010_ is not driven by a NOR3"
}
set decode_pins {}
foreach iterm [$seven getITerms] {
  if {[$iterm isInputSignal]} {
    lappend decode_pins $iterm
  }
}
if {[llength $decode_pins] != 1 || ![string match sg13g2_or4_* [[[[lindex $decode_pins 0] getInst] getMaster] getName]]} {
  flow_fail "$slave/_0010_ does not feed the legal decode's OR alone"
}
set decode_pin [lindex $decode_pins 0]

# A spare AND2 whose inputs stay tied low gives the constant 0, so no
# spare changes anything but its output's net.
set low [nearest_free_spare sg13g2_and2_1 [inst_point [$decode_pin getInst]]]
$low setDoNotTouch 0
set low_net [odb::dbNet_create $block eco_revision_low]
[output_iterm $low] connect $low_net
touch_net $low_net
$low setDoNotTouch 1
lappend ::spares_used [list revision_low $low [list [$decode_pin getInst]]]
move_pin $decode_pin $low_net
note "revision: [[$decode_pin getInst] getName]/[[$decode_pin getMTerm] getName] to eco_revision_low"

set data_gate [driver_inst [pin_net "$slave/ahb_hrdata\\\[0\\\]\$_DFF_PN0_" D]]
if {![string match sg13g2_a21oi_* [[$data_gate getMaster] getName]]} {
  flow_fail "ahb_hrdata\[0\] is not driven by an a21oi gate but by [[$data_gate getMaster] getName]"
}
set term_pin [$data_gate findITerm A2]
set not_seven [spare_gate sg13g2_inv_1 [dict create A $seven] revision_not_seven [list $term_pin]]
set term [spare_gate sg13g2_and2_1 [dict create A [$term_pin getNet] B $not_seven] revision_data [list $term_pin]]
move_pin $term_pin $term
note "revision: [$data_gate getName]/A2 to eco_revision_data"

# nothing added, removed, moved or resized
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    flow_fail "$name was added"
  }
  if {[dict get $base_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    flow_fail "$name was moved or resized"
  }
}
if {[dict size $base_cells] != [llength [$block getInsts]]} {
  flow_fail "cells were removed"
}

# spares used, with their distance to the pins that they serve
set used_file [open [file join $eco_dir spares_used.txt] w]
puts $used_file [format "%-20s %-16s %-15s %9s %9s %9s %9s" function spare cell x y "mean um" "far um"]
foreach item $::spares_used {
  lassign $item name spare near
  lassign [inst_point $spare] x y
  lassign [mean_point $near] mx my
  set far 0
  foreach inst $near {
    lassign [inst_point $inst] nx ny
    set far [expr {max($far, abs($nx - $x) + abs($ny - $y))}]
  }
  puts $used_file [format "%-20s %-16s %-15s %9.1f %9.1f %9.1f %9.1f" $name [$spare getName] \
    [[$spare getMaster] getName] [from_dbu $x] [from_dbu $y] \
    [from_dbu [expr {abs($mx - $x) + abs($my - $y)}]] [from_dbu $far]]
}
puts $used_file "Distances are Manhattan, from the spare to the mean of the cells on its nets and to the farthest of them."
set free 0
set total 0
foreach inst [$block getInsts] {
  if {[is_spare $inst] && ![string match sg13g2_tielo [[$inst getMaster] getName]]} {
    incr total
    if {[spare_is_free $inst]} {
      incr free
    }
  }
}
puts $used_file "spares used [llength $::spares_used], free $free of $total (tie-low cells not counted)"
close $used_file
note "spares used [llength $::spares_used], free $free of $total; nets to route again [dict size $::eco_touched]"

# the touched nets are routed again
dict for {name net} $::eco_touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set touched_file [open [file join $eco_dir nets_rerouted.txt] w]
puts $touched_file [join [lsort [dict keys $::eco_touched]] \n]
close $touched_file
global_route -end_incremental
detailed_route -output_drc [file join $eco_dir drc.rpt] -verbose 1
set violations [detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file [file join $eco_dir antennas.rpt]]
check_placement
check_supply_pins

save_stage final
write_verilog [stage_path final v]

# timing on extracted wires
extract_parasitics -ext_model_file $extraction_rules
write_spef [stage_path final spef]
read_spef [stage_path final spef]
note_timing eco
check_constrained_endpoints
report_stage final
report_to [file join $results final limits.rpt] {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_to [file join $eco_dir eco_paths.rpt] {
  foreach item $::spares_used {
    set spare [lindex $item 1]
    set output "[$spare getName]/[[[output_iterm $spare] getMTerm] getName]"
    report_checks -through [get_pins $output] -path_delay max -corner slow -fields {slew cap fanout}
    report_checks -through [get_pins $output] -path_delay min -corner fast -fields {slew cap fanout}
  }
}

# worst transition and load count on every net that was routed again
set touched_report [open [file join $eco_dir nets_touched.rpt] w]
puts $touched_report [format "%-48s %6s %10s" net loads "slew ns"]
dict for {name net} $::eco_touched {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
    foreach corner {slow fast} {
      set slew [get_property -quiet $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  puts $touched_report [format "%-48s %6d %10.3f" $name [net_loads $net] $worst]
}
close $touched_report

set limits [open [file join $results final limits.rpt]]
set broken_limits [regexp -all {VIOLATED} [read $limits]]
close $limits
if {$violations > 0 || $antenna_nets > 0 || $broken_limits > 0 || [sta::worst_slack -max] < 0
    || [sta::worst_slack -min] < 0} {
  flow_fail "the ECO left $violations routing violations, $antenna_nets antenna nets, $broken_limits broken limits, setup WNS [sta::worst_slack -max] ns and hold WNS [sta::worst_slack -min] ns"
}
