# Spare cells
#
# Islands of spare gates let a late fix be made in metal alone. They stand on
# a grid over every part of the core that holds rows, but for the spine's
# middle segment, which the wires between the two channels cross, and beside
# the units
# that the data flow puts in one place: the input writer at the in_ pins,
# the output stage at the out_ pins, the control unit under the ahb_ pins,
# and the capture registers at each SRAM's pin edge. Each island is placed
# and fixed before global placement, so the placer packs the logic round it.
# The inputs of every spare are tied low and its output is left open, so
# nothing in an island toggles.

# points of the islands, as a list of {name x y} in microns
proc spare_island_points {pitch offset spine_islands} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set llx [from_dbu [$core xMin]]
  set lly [from_dbu [$core yMin]]
  set urx [from_dbu [$core xMax]]
  set ury [from_dbu [$core yMax]]
  set points {}

  # grid over the rows
  set columns [expr {max(1, round(($urx - $llx) / $pitch))}]
  set rows [expr {max(1, round(($ury - $lly) / $pitch))}]
  set step_x [expr {($urx - $llx) / $columns}]
  set step_y [expr {($ury - $lly) / $rows}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$llx + ($column + 0.5) * $step_x}]
      set y [expr {$lly + ($row + 0.5) * $step_y}]
      if {[on_macro $x $y] || ([in_spine $x] && [in_middle_row $y])} {
        continue
      }
      lappend points [list r${row}c${column} $x $y]
      if {[in_spine $x]} {
        for {set extra 1} {$extra < $spine_islands} {incr extra} {
          lappend points [list r${row}c${column}_$extra $x $y]
        }
      }
    }
  }

  # units that sit at a group of pins
  foreach {name pattern} {writer in_* output out_* control ahb_*} {
    set box [port_box $pattern]
    if {![llength $box]} {
      flow_fail "no port matches $pattern for the $name spares"
    }
    lassign $box x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {$x0 <= $llx} {
      set x [expr {$llx + $offset}]
    } elseif {$x1 >= $urx} {
      set x [expr {$urx - $offset}]
    } elseif {$y1 >= $ury} {
      set y [expr {$ury - $offset}]
    } else {
      set y [expr {$lly + $offset}]
    }
    lappend points [list $name $x $y]
  }

  # capture registers, in front of each SRAM's signal pins
  dict for {role inst} [macros_by_role] {
    lassign [macro_pin_face $inst] x y face
    set gap [expr {$::macro_halo + $offset / 4}]
    if {$face eq "north"} {
      set y [expr {$y + $gap}]
    } else {
      set y [expr {$y - $gap}]
    }
    lappend points [list $role $x $y]
  }
  return $points
}

# bounding box of the ports that match a pattern, in microns
proc port_box {pattern} {
  set box {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set rect [$bterm getBBox]
    set corners [list [from_dbu [$rect xMin]] [from_dbu [$rect yMin]] \
      [from_dbu [$rect xMax]] [from_dbu [$rect yMax]]]
    if {![llength $box]} {
      set box $corners
    } else {
      lassign $box x0 y0 x1 y1
      lassign $corners a0 b0 a1 b1
      set box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] \
        [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
    }
  }
  return $box
}

# centre of a macro's signal pins along its edge, and which way they face
proc macro_pin_face {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set rect [$iterm getBBox]
    lappend xs [expr {([$rect xMin] + [$rect xMax]) / 2}]
    lappend ys [expr {([$rect yMin] + [$rect yMax]) / 2}]
  }
  if {![llength $xs]} {
    flow_fail "macro [$inst getName] has no signal pins"
  }
  set box [$inst getBBox]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [tcl::mathfunc::min {*}$ys]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y > $middle} {
    return [list [from_dbu $x] [from_dbu [$box yMax]] north]
  }
  return [list [from_dbu $x] [from_dbu [$box yMin]] south]
}

# whether a point lies at the height of the middle macro row, with its halo
proc in_middle_row {y} {
  set box [[dict get [macros_by_role] bank_2] getBBox]
  return [expr {$y > [from_dbu [$box yMin]] - $::macro_halo && $y < [from_dbu [$box yMax]] + $::macro_halo}]
}

# whether a point lies between the west and east macro columns
proc in_spine {x} {
  set west ""
  set east ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_macro $inst]} {
      continue
    }
    set box [$inst getBBox]
    set left [from_dbu [$box xMin]]
    set right [from_dbu [$box xMax]]
    if {$west eq "" || $right < $west} {
      set west $right
    }
    if {$east eq "" || $left > $east} {
      set east $left
    }
  }
  return [expr {$x > $west && $x < $east}]
}

# whether a point lies on a macro or its halo
proc on_macro {x y} {
  set halo $::macro_halo
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_macro $inst]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [from_dbu [$box xMin]] - $halo && $x < [from_dbu [$box xMax]] + $halo
        && $y > [from_dbu [$box yMin]] - $halo && $y < [from_dbu [$box yMax]] + $halo} {
      return 1
    }
  }
  return 0
}

# rows by their lower edge, in database units
proc rows_by_height {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set rect [$row getBBox]
    dict lappend rows [$rect yMin] [list [$rect xMin] [$rect xMax] $row]
  }
  return $rows
}

proc row_holding {rows y x0 x1} {
  if {![dict exists $rows $y]} {
    return ""
  }
  foreach segment [dict get $rows $y] {
    lassign $segment left right row
    if {$left <= $x0 && $x1 <= $right} {
      return $row
    }
  }
  return ""
}

proc overlaps_any {boxes box} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

# Place one island in two rows near a point, on the nearest free sites.
# Returns the island's box, in database units.
proc place_spare_island {name x y masters rows taken} {
  set block [ord::get_db_block]
  set site [micron $::site_width]
  set height [micron $::row_height]

  # two rows of about equal width
  set lower {}
  set upper {}
  set lower_width 0
  set upper_width 0
  foreach master $masters {
    set width [$master getWidth]
    if {$lower_width <= $upper_width} {
      lappend lower $master
      incr lower_width $width
    } else {
      lappend upper $master
      incr upper_width $width
    }
  }
  set width [expr {max($lower_width, $upper_width)}]

  set heights [lsort -integer [dict keys $rows]]
  set target_y [micron $y]
  set by_distance [lsort -command [list compare_distance $target_y] $heights]
  set placed ""
  foreach row_y [lrange $by_distance 0 40] {
    set above [expr {$row_y + $height}]
    foreach shift {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8} {
      set x0 [expr {[micron $x] - $width / 2 + $shift * $width}]
      set origin [[lindex [dict get $rows $row_y] 0 2] getOrigin]
      set x0 [expr {[lindex $origin 0] + (($x0 - [lindex $origin 0]) / $site) * $site}]
      set x1 [expr {$x0 + $width}]
      set row_low [row_holding $rows $row_y $x0 $x1]
      set row_high [row_holding $rows $above $x0 $x1]
      if {$row_low eq "" || $row_high eq ""} {
        continue
      }
      set box [list $x0 $row_y $x1 [expr {$above + $height}]]
      if {[overlaps_any $taken $box]} {
        continue
      }
      set placed [list $box $row_low $row_high]
      break
    }
    if {$placed ne ""} {
      break
    }
  }
  if {$placed eq ""} {
    flow_fail "no free sites for spare island $name near ($x, $y)"
  }
  lassign $placed box row_low row_high
  lassign $box x0 y0

  set insts {}
  foreach row [list $row_low $row_high] cells [list $lower $upper] {
    set cursor $x0
    lassign [$row getOrigin] - row_y
    foreach master $cells {
      set index [llength $insts]
      set inst [odb::dbInst_create $block $master spare_${name}_$index]
      $inst setOrient [$row getOrient]
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus LOCKED
      lappend insts $inst
      incr cursor [$master getWidth]
    }
  }
  return [list $box $insts]
}

proc compare_distance {target a b} {
  return [expr {abs($a - $target) - abs($b - $target)}]
}

# Tie every signal input of the island's gates low, at most fanout inputs
# to a tie cell.
proc tie_spare_inputs {name insts tie_low fanout} {
  set block [ord::get_db_block]
  set inputs {}
  set ties {}
  foreach inst $insts {
    set master [$inst getMaster]
    if {[$master getName] eq $tie_low} {
      lappend ties $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  set needed [expr {([llength $inputs] + $fanout - 1) / $fanout}]
  if {[llength $ties] < $needed} {
    flow_fail "spare island $name has [llength $inputs] inputs and [llength $ties] tie cells for them"
  }
  foreach tie $ties {
    set output ""
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set net [odb::dbNet_create $block [$tie getName]_low]
    $output connect $net
    foreach iterm [lrange $inputs 0 [expr {$fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    set inputs [lrange $inputs $fanout end]
  }
}

# Every island at its point, placed, fixed and tied; writes the list to a
# report.
proc place_spare_cells {island points tie_low fanout report} {
  set masters {}
  foreach name $island {
    lappend masters [find_master $name]
  }
  set inputs 0
  foreach master $masters {
    if {[$master getName] eq $tie_low} {
      continue
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
  }

  set rows [rows_by_height]
  set taken {}
  set count 0
  set area 0.0
  set file [open $report w]
  puts $file [format "%-12s %9s %9s  %s" island x y cells]
  foreach point $points {
    lassign $point name x y
    lassign [place_spare_island $name $x $y $masters $rows $taken] box insts
    lappend taken $box
    tie_spare_inputs $name $insts $tie_low $fanout
    foreach inst $insts {
      $inst setDoNotTouch 1
      set master [$inst getMaster]
      set area [expr {$area + [from_dbu [$master getWidth]] * [from_dbu [$master getHeight]]}]
    }
    incr count [llength $insts]
    lassign $box x0 y0
    puts $file [format "%-12s %9.2f %9.2f  %d" $name [from_dbu $x0] [from_dbu $y0] [llength $insts]]
  }
  puts $file [format "islands %d, cells %d, area %.0f um2, inputs tied per island %d" \
    [llength $taken] $count $area $inputs]
  close $file
  puts "spares: [llength $taken] islands, $count cells, [format %.0f $area] um2"
  return $area
}

# unit of a cell by its name, as the reach check counts them
proc spare_unit {name} {
  set parts [split [string map {\\ {}} $name] /]
  set top [lindex $parts 0]
  if {[string match g_lane* $top]} {
    return [lindex [split $top .] 0]
  }
  if {$top eq "u_control" && [lindex $parts 1] eq "u_ahb_slave" && [llength $parts] > 2} {
    return u_control/u_ahb_slave
  }
  return $top
}

# Points of the islands from the placed registers: every register within
# reach less margin of an island, and each unit with need logic gates in
# reach. The SRAMs' capture registers count as a unit of their own too.
proc spare_register_points {reach margin need island_logic folder} {
  set block [ord::get_db_block]
  file mkdir $folder
  set registers [open [file join $folder spare_registers.txt] w]
  set capture {}
  foreach inst [$block getInsts] {
    if {[is_macro $inst]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match A_DOUT* [[$iterm getMTerm] getName]]} {
          continue
        }
        foreach load [$net getITerms] {
          set cell [$load getInst]
          if {[string match *dfrbp* [[$cell getMaster] getName]]} {
            dict set capture [$cell getName] 1
          }
        }
      }
    }
  }
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match *dfrbp* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [from_dbu [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [from_dbu [expr {([$box yMin] + [$box yMax]) / 2}]]
    puts $registers [format "%.3f %.3f %s" $x $y [spare_unit [$inst getName]]]
    if {[dict exists $capture [$inst getName]]} {
      puts $registers [format "%.3f %.3f SRAM capture" $x $y]
    }
    incr count
  }
  close $registers
  if {$count == 0} {
    flow_fail "no placed register to choose spare sites from"
  }

  set blocked [open [file join $folder spare_blocked.txt] w]
  foreach inst [$block getInsts] {
    if {[is_macro $inst]} {
      set box [$inst getBBox]
      puts $blocked [format "%.3f %.3f %.3f %.3f" [expr {[from_dbu [$box xMin]] - $::macro_halo}] \
        [expr {[from_dbu [$box yMin]] - $::macro_halo}] [expr {[from_dbu [$box xMax]] + $::macro_halo}] \
        [expr {[from_dbu [$box yMax]] + $::macro_halo}]]
    }
  }
  close $blocked

  set core [$block getCoreArea]
  set sites [file join $folder spare_sites.txt]
  set log [exec python3 [file join $::flow_dir spare_sites.py] --registers [file join $folder spare_registers.txt] \
    --blocked [file join $folder spare_blocked.txt] \
    --core [format "%.3f %.3f %.3f %.3f" [from_dbu [$core xMin]] [from_dbu [$core yMin]] \
      [from_dbu [$core xMax]] [from_dbu [$core yMax]]] \
    --reach $reach --margin $margin --need $need --island-logic $island_logic --out $sites 2>@1]
  puts $log

  set points {}
  set file [open $sites]
  while {[gets $file line] >= 0} {
    if {[llength $line] != 3} {
      flow_fail "unread spare site: $line"
    }
    lappend points $line
  }
  close $file
  return $points
}
