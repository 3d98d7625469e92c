# prase_che placement: scan swap, grid, global placement, chains, legal rows

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/block.tcl
foreach part {common design checks scan spares} {
  source $flow_dir/lib/$part.tcl
}
set results [flow_setting RESULTS]
set_thread_count $threads

read_stage floorplan

# scan twins
# The swap comes before the grid, as the tools' own scan replacement crashes
# on this kit once a grid is built. The constraints are read after it, since
# an exception that names a register would be dropped with the register
# that it replaces.
swap_scan_registers $scan_twins $scan_enable
read_constraints [flow_setting SDC]
read_wire_values
set_dont_use $dont_use

# power grid
source [block_file grid.tcl]
check_supply_pins

# spare cells on a grid, fixed before the placer packs the logic round them
if {[llength $spare_island] && $spare_sites eq "grid"} {
  file mkdir [file join $results place]
  place_spare_cells $spare_island [spare_island_points $spare_pitch $spare_offset $spare_spine_islands] \
    $spare_tie_low $spare_tie_fanout [file join $results place spares.rpt]
  global_connect
}

# placement padding of crowded units
foreach {prefix sites} $place_padding {
  set padded {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $prefix/* [$inst getName]]} {
      lappend padded [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
    }
  }
  if {![llength $padded]} {
    flow_fail "placement padding: no cell under $prefix"
  }
  set_placement_padding -instances $padded -left $sites -right $sites
}

# placement regions of units
# A unit's cells must stand inside its region, which other cells may share.
set block [ord::get_db_block]
foreach {prefix box} $place_regions {
  set region [odb::dbRegion_create $block region_$prefix]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [micron $x0] [micron $y0] [micron $x1] [micron $y1]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $prefix/* [$inst getName]]} {
      $region addInst $inst
      incr count
    }
  }
  if {!$count} {
    flow_fail "placement region: no cell under $prefix"
  }
}

# global placement
# The scan enable is left to its own tree below, so the placer's repairs
# keep off it.
set_dont_touch [get_nets $scan_enable]
global_placement -timing_driven -density $place_density
unset_dont_touch [get_nets $scan_enable]

# spare cells by the registers' places, which the legalizer then clears
# Global placement leaves some registers on the macros, so the sites are
# chosen from legal places.
if {[llength $spare_island] && $spare_sites eq "registers"} {
  detailed_placement
  set logic 0
  foreach name $spare_island {
    if {![string match sg13g2_tie* $name] && ![string match sg13g2_buf* $name]} {
      incr logic
    }
  }
  set points [spare_register_points $spare_reach $spare_margin $spare_unit_need $logic \
    [file join $results place]]
  place_spare_cells $spare_island $points $spare_tie_low $spare_tie_fanout [file join $results place spares.rpt]
  global_connect
}
save_stage global_place

# scan chains by location, then the scan enable tree
set chains [stitch_scan_chains $scan_chain_clocks $scan_in_port $scan_out_port \
  $sync_first_stages $scan_out_buffer]
buffer_tree $scan_enable $scan_enable_buffer $scan_enable_fanout
set chain_file [open [file join $results global_place scan_chains.txt] w]
foreach chain $chains clock $scan_chain_clocks {
  puts $chain_file "chain $clock [llength $chain]"
  foreach name $chain {
    puts $chain_file "  $name"
  }
}
close $chain_file

# legal rows
global_connect
detailed_placement
check_placement
check_supply_pins
check_macros $macro_orientations

# timing, set-up at the slow corner and hold at the fast one
estimate_parasitics -placement
check_constrained_endpoints
report_stage place

save_stage place
write_verilog [stage_path place v]

# congestion estimate
# A global route after the stage is saved; the routing stage judges it for
# real, so overflow is reported here and does not stop the stage.
global_route -allow_congestion -verbose -congestion_report_file [file join $results place congestion.rpt]
