# prase_che floorplan: outline, macros, pins and layers

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/block.tcl
foreach part {common design checks} {
  source $flow_dir/lib/$part.tcl
}
set results [flow_setting RESULTS]
set_thread_count $threads

read_netlist [flow_setting NETLIST]
read_constraints [flow_setting SDC]
read_wire_values
set_dont_use $dont_use

# areas
# Utilization counts the cells of the scan-inserted netlist, so every
# register is counted at its scan twin's area.
set block [ord::get_db_block]
set units [cell_area_by_unit $scan_twins]
set cell_area 0.0
dict for {unit area} $units {
  set cell_area [expr {$cell_area + $area}]
}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [from_dbu [$master getWidth]] * [from_dbu [$master getHeight]]}]
  }
}

# outline
# The die is 1.6:1 and the core lies a fixed margin inside it, so the core
# is a little wider than 1.6:1. With die height h the core area is
# (aspect*h - 2m)(h - 2m), which we solve for the target area.
# A level whose outline is frozen gives its core instead.
if {[llength $core_size]} {
  lassign $core_size core_width core_height
} else {
  set core_target [expr {($cell_area + $macro_area) / $utilization}]
  set margin2 [expr {2.0 * $core_margin}]
  set quad_b [expr {-$margin2 * ($aspect + 1.0)}]
  set quad_c [expr {$margin2 * $margin2 - $core_target}]
  set die_target [expr {(-$quad_b + sqrt($quad_b * $quad_b - 4.0 * $aspect * $quad_c)) / (2.0 * $aspect)}]
  set core_height [snap_near [expr {$die_target - $margin2}] $row_height]
  set core_width [snap_near [expr {$aspect * $die_target - $margin2}] $site_width]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]

# The floorplan snaps the core to the site grid counted from the die's
# corner, which moves it off the 20 um margin. The rows are laid again from
# the core's own corner.
set site_object [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
set row_count [expr {round($core_height / $row_height)}]
set site_count [expr {round($core_width / $site_width)}]
for {set index 0} {$index < $row_count} {incr index} {
  odb::dbRow_create $block ROW_$index $site_object [micron $core_llx] \
    [micron [expr {$core_lly + $index * $row_height}]] [expr {$index % 2 ? "MX" : "R0"}] \
    HORIZONTAL $site_count [micron $site_width]
}
set core_box [odb::Rect]
$core_box init [micron $core_llx] [micron $core_lly] [micron $core_urx] [micron $core_ury]
$block setCoreArea $core_box

# tracks from the core's corner
foreach layer $track_layers {
  make_tracks $layer \
    -x_pitch $track_x_pitch -x_offset [expr {fmod($core_llx, $track_x_pitch)}] \
    -y_pitch $track_y_pitch -y_offset [expr {fmod($core_lly, $track_y_pitch)}]
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# channels
# The three rows of macros leave two channels across the core, and the
# middle row's height splits their free height in proportion to what each
# needs at its own density: A_lane / 0.40 for the lane channel and
# A_estimate / 0.30 for the estimate channel. For example, at RTL freeze the
# lanes, writer, output stage and sample store take 359,700 um2, the
# estimate unit and its stores 298,800 um2, and the accumulator's 58,900 um2
# is shared evenly, so the needs are 973,000 and 1,094,000 um2. A core of
# 1,387.26 um leaves 1,387.26 - 3 * 191.34 = 813.24 um, of which the lane
# channel gets 381.78 um (in whole rows) and the estimate channel 431.46 um.
# Both are then fuller than their targets (45.5% and 33.9% of their strips),
# since at 52% utilization the channels have less height than the
# targets ask. The floorplan report gives each run's figures.
set macros [macros_by_role]
proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [from_dbu [$master getWidth]] [from_dbu [$master getHeight]]]
}
lassign [macro_size [dict get $macros bank_0]] bank_width bank_height
set north_height 0.0
dict for {role place} $macro_rows {
  if {[lindex $place 1] eq "north"} {
    lassign [macro_size [dict get $macros $role]] - height
    set north_height [expr {max($north_height, $height)}]
  }
}
set channel_free [expr {$core_height - 2 * $bank_height - $north_height}]

set lane_area 0.0
set estimate_area 0.0
set spine_area 0.0
dict for {unit area} $units {
  if {[unit_matches $unit $lane_channel_units]} {
    set lane_area [expr {$lane_area + $area}]
  } elseif {[unit_matches $unit $estimate_channel_units]} {
    set estimate_area [expr {$estimate_area + $area}]
  } elseif {[unit_matches $unit $shared_channel_units]} {
    set lane_area [expr {$lane_area + $area / 2}]
    set estimate_area [expr {$estimate_area + $area / 2}]
  } else {
    set spine_area [expr {$spine_area + $area}]
  }
}
set lane_need [expr {$lane_area / $lane_channel_density}]
set estimate_need [expr {$estimate_area / $estimate_channel_density}]
set lane_height [snap_near [expr {$channel_free * $lane_need / ($lane_need + $estimate_need)}] $row_height]
set estimate_height [expr {$channel_free - $lane_height}]
if {$lane_height < 2 * $macro_halo || $estimate_height < 2 * $macro_halo} {
  flow_fail "channels of $lane_height and $estimate_height um leave no room inside the halos"
}

# macros
# A centre column stands in the middle of the core on the site grid, and
# leaves a spine on either side of it.
set middle_y [expr {$core_lly + $bank_height + $lane_height}]
set centre_x [expr {$core_llx + [snap_near [expr {($core_width - $bank_width) / 2}] $site_width]}]
set columns {}
dict for {role place} $macro_rows {
  lassign $place column row orientation
  dict set columns $column 1
  set inst [dict get $macros $role]
  lassign [macro_size $inst] width height
  switch $column {
    west {set x $core_llx}
    centre {set x [expr {$core_llx + [snap_near [expr {($core_width - $width) / 2}] $site_width]}]}
    east {set x [expr {$core_urx - $width}]}
    default {flow_fail "macro $role stands in no column: $column"}
  }
  switch $row {
    south {set y $core_lly}
    middle {set y $middle_y}
    north {set y [expr {$core_ury - $height}]}
  }
  set x [snap_near $x $manufacturing_grid]
  set y [snap_near $y $manufacturing_grid]
  $inst setOrient $orientation
  $inst setLocation [micron $x] [micron $y]
  $inst setPlacementStatus FIRM
  set halo [micron $macro_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
}
check_macros $macro_orientations

# halos: no rows within them
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# partial blockages at the channel mouths
if {$mouth_width > 0} {
  set mouth_bottom [expr {$middle_y - $mouth_reach}]
  set mouth_top [expr {$middle_y + $bank_height + $mouth_reach}]
  set west_end [expr {$core_llx + $bank_width + $macro_halo}]
  set east_end [expr {$core_urx - $bank_width - $macro_halo}]
  foreach {left right} [list $west_end [expr {$west_end + $mouth_width}] \
      [expr {$east_end - $mouth_width}] $east_end] {
    set blockage [odb::dbBlockage_create $block [micron $left] [micron $mouth_bottom] \
      [micron $right] [micron $mouth_top]]
    $blockage setSoft
    $blockage setMaxDensity $mouth_density
  }
}

# routing blockages in the die's margins beside the middle macro row
if {[llength $margin_blockage_layers]} {
  set bottom [micron [expr {$middle_y - $macro_halo}]]
  set top [micron [expr {$middle_y + $bank_height + $macro_halo}]]
  foreach {left right} [list 0 [micron $core_llx] [micron $core_urx] [micron $die_width]] {
    foreach layer $margin_blockage_layers {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $left $bottom $right $top
    }
  }
}

# spines between the columns, west to east
if {[dict exists $columns centre]} {
  set spines [list [list [expr {$core_llx + $bank_width}] $centre_x] \
    [list [expr {$centre_x + $bank_width}] [expr {$core_urx - $bank_width}]]]
} else {
  set spines [list [list [expr {$core_llx + $bank_width}] [expr {$core_urx - $bank_width}]]]
}

# pins
# West and east pins stand at the lane channel's mouths, north and south pins
# over the spine that pin_spine names, clear of the macros and their halos
# unless pin_overhang lets them reach over the macros beside it.
set lane_bottom [expr {$core_lly + $bank_height + $macro_halo}]
set lane_top [expr {$middle_y - $macro_halo}]
lassign [lindex $spines $pin_spine] spine_west spine_east
set spine_left [expr {$spine_west + $macro_halo}]
set spine_right [expr {$spine_east - $macro_halo}]
if {$pin_overhang > 0} {
  set spine_left [expr {$spine_left - $pin_overhang}]
  set spine_right [expr {$spine_right + $pin_overhang}]
}
set pin_regions [list \
  left "left:$lane_bottom-$lane_top" \
  right "right:$lane_bottom-$lane_top" \
  top "top:$spine_left-$spine_right" \
  bottom "bottom:$spine_left-$spine_right"]
foreach {edge patterns} $pin_edges {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {![llength $names]} {
    flow_fail "no port for the $edge edge ($patterns)"
  }
  set_io_pin_constraint -pin_names $names -region [dict get $pin_regions $edge]
}
if {[info exists pin_order_from] && $pin_order_from ne ""} {
  place_pins_in_order [flow_setting $pin_order_from] $pin_regions $pin_idle_free
} else {
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

# routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# figures
set core_area [expr {$core_width * $core_height}]
set figures [file join $results floorplan floorplan.rpt]
file mkdir [file dirname $figures]
set report [open $figures w]
puts $report [format "die                  %.2f x %.2f um" $die_width $die_height]
puts $report [format "core                 %.2f x %.2f um, %.0f um2, aspect %.3f" \
  $core_width $core_height $core_area [expr {$core_width / $core_height}]]
puts $report [format "cell area (scan)     %.0f um2" $cell_area]
puts $report [format "macro area           %.0f um2" $macro_area]
puts $report [format "utilization          %.2f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "lane channel         %.2f um high, units %.0f um2, density %.1f %%" \
  $lane_height $lane_area [expr {100 * $lane_area / ($lane_height * $core_width)}]]
puts $report [format "estimate channel     %.2f um high, units %.0f um2, density %.1f %%" \
  $estimate_height $estimate_area [expr {100 * $estimate_area / ($estimate_height * $core_width)}]]
if {[llength $spines] == 1} {
  puts $report [format "spine                %.2f um wide, other units %.0f um2" \
    [expr {$core_width - 2 * $bank_width}] $spine_area]
} else {
  foreach spine $spines name {west east} {
    lassign $spine left right
    puts $report [format "%-20s %.2f um wide, x = %.2f to %.2f um" "$name spine" \
      [expr {$right - $left}] $left $right]
  }
  puts $report [format "other units          %.0f um2" $spine_area]
}
puts $report [format "middle row at        y = %.2f um" $middle_y]
puts $report "unit areas (um2):"
foreach unit [lsort [dict keys $units]] {
  puts $report [format "  %-24s %10.0f" $unit [dict get $units $unit]]
}
close $report
puts [exec cat $figures]

save_stage floorplan
