# Queries on the netlist that the stages share

# unit of an instance: the first level of its name
proc unit_of_name {name} {
  regexp {^([^./]+)} $name unit
  return $unit
}

proc unit_matches {unit patterns} {
  foreach pattern $patterns {
    if {[string match $pattern* $unit]} {
      return 1
    }
  }
  return 0
}

proc is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

# Cell area by unit. Gates that synthesis named after no unit count with the
# unit of the cells that they drive, found in passes over the netlist.
proc cell_area_by_unit {{twins {}}} {
  set owner {}
  set open {}
  set area {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_macro $inst]} {
      continue
    }
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $twins $name]} {
      set master [[ord::get_db] findMaster [dict get $twins $name]]
    }
    dict set area $inst [expr {[from_dbu [$master getWidth]] * [from_dbu [$master getHeight]]}]
    set unit [unit_of_name [$inst getName]]
    if {[string match _* $unit] || $unit eq [$inst getName]} {
      lappend open $inst
    } else {
      dict set owner $inst $unit
    }
  }
  for {set pass 0} {$pass < 64 && [llength $open]} {incr pass} {
    set still {}
    foreach inst $open {
      set found ""
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set other [$load getInst]
          if {[dict exists $owner $other]} {
            set found [dict get $owner $other]
            break
          }
        }
        if {$found ne ""} {
          break
        }
      }
      if {$found eq ""} {
        lappend still $inst
      } else {
        dict set owner $inst $found
      }
    }
    if {[llength $still] == [llength $open]} {
      break
    }
    set open $still
  }
  set by_unit {}
  foreach inst $open {
    dict set owner $inst top
  }
  dict for {inst unit} $owner {
    set sum [expr {[dict exists $by_unit $unit] ? [dict get $by_unit $unit] : 0.0}]
    dict set by_unit $unit [expr {$sum + [dict get $area $inst]}]
  }
  return $by_unit
}

# macros by their place in the floorplan
# A block with two posterior macros numbers them by their index.
proc macro_role {inst} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match *256x64* $master]} {
    return channel
  }
  if {[string match -nocase *posterior* $name]} {
    if {[regexp {(\d+)\D*$} $name -> index]} {
      return posterior_$index
    }
    return posterior
  }
  if {[regexp {bank\D*(\d+)} $name -> index]} {
    return bank_$index
  }
  return ""
}

proc macros_by_role {} {
  set roles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_macro $inst]} {
      continue
    }
    set role [macro_role $inst]
    if {$role eq "" || [dict exists $roles $role]} {
      flow_fail "macro [$inst getName] ([[$inst getMaster] getName]) has no place of its own in the floorplan"
    }
    dict set roles $role $inst
  }
  foreach role [dict keys $::macro_rows] {
    if {![dict exists $roles $role]} {
      flow_fail "no macro found for $role"
    }
  }
  return $roles
}

# Signal pins of a placed DEF, in microns, as a list of
# {name layer x y width height edge} with the edge nearest to the pin.
proc read_def_pins {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text - units]} {
    flow_fail "$path has no units"
  }
  if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text - left bottom right top]} {
    flow_fail "$path has no die area"
  }
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text - section]} {
    flow_fail "$path has no pins"
  }
  set pattern {- (\S+) \+ NET [^;]*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) \S+ ;}
  set pins {}
  foreach {- name layer x1 y1 x2 y2 x y} [regexp -all -inline -- $pattern $section] {
    set gaps [list left [expr {$x - $left}] right [expr {$right - $x}] \
      bottom [expr {$y - $bottom}] top [expr {$top - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    lappend pins [list $name $layer [expr {double($x) / $units}] [expr {double($y) / $units}] \
      [expr {double($x2 - $x1) / $units}] [expr {double($y2 - $y1) / $units}] $edge]
  }
  set count [regexp -all {\n    - } $section]
  if {[llength $pins] != $count} {
    flow_fail "$path: [llength $pins] of $count pins read"
  }
  return [list [expr {double($right - $left) / $units}] [expr {double($top - $bottom) / $units}] $pins]
}

# whether a port connects to no cell
proc port_is_idle {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return 0
  }
  set net [$bterm getNet]
  return [expr {$net eq "NULL" || [llength [$net getITerms]] == 0}]
}

# The scan inputs connect to nothing until the chains are stitched after
# placement, so they never count as idle.
proc port_takes_no_wire {name} {
  return [expr {[port_is_idle $name] && ![string match $::scan_in_port* $name]}]
}

# Pins in the order and at the spacing of another layout of the block. On
# each edge the pins keep their offsets from the middle of their span, and
# that middle moves to the middle of this layout's region for the edge. The
# shift is a whole number of track pitches, so every pin stays on its track.
# With idle_free set, a port that connects to no cell takes no wire, so it
# is left out of the span and may stand anywhere on its edge.
proc place_pins_in_order {def regions {idle_free 0}} {
  lassign [read_def_pins $def] old_width old_height pins
  set die [[ord::get_db_block] getDieArea]
  set width [from_dbu [$die dx]]
  set height [from_dbu [$die dy]]

  # each edge's span in the other layout
  set spans {}
  foreach pin $pins {
    lassign $pin name layer x y - - edge
    if {$idle_free && [port_takes_no_wire $name]} {
      continue
    }
    set along [expr {$edge in {left right} ? $y : $x}]
    if {![dict exists $spans $edge]} {
      dict set spans $edge [list $along $along]
    }
    lassign [dict get $spans $edge] low high
    dict set spans $edge [list [expr {min($low, $along)}] [expr {max($high, $along)}]]
  }

  # shift of each edge, and the region that it must stay in
  set shifts {}
  set bounds {}
  dict for {edge span} $spans {
    if {![regexp {^\w+:([-0-9.]+)-([-0-9.]+)$} [dict get $regions $edge] - start end]} {
      flow_fail "pin region of the $edge edge is unreadable: [dict get $regions $edge]"
    }
    set pitch [expr {$edge in {left right} ? $::track_y_pitch : $::track_x_pitch}]
    lassign $span low high
    dict set shifts $edge [snap_near [expr {($start + $end) / 2.0 - ($low + $high) / 2.0}] $pitch]
    dict set bounds $edge [list $start $end]
  }

  foreach pin $pins {
    lassign $pin name layer x y pin_width pin_height edge
    set shift [dict get $shifts $edge]
    switch $edge {
      left {set y [expr {$y + $shift}]}
      right {set x [expr {$width - ($old_width - $x)}]; set y [expr {$y + $shift}]}
      bottom {set x [expr {$x + $shift}]}
      top {set y [expr {$height - ($old_height - $y)}]; set x [expr {$x + $shift}]}
    }
    lassign [dict get $bounds $edge] start end
    set along [expr {$edge in {left right} ? $y : $x}]
    if {$idle_free && [port_takes_no_wire $name]} {
      set start 0.0
      set end [expr {$edge in {left right} ? $height : $width}]
    }
    if {$along < $start || $along > $end} {
      flow_fail "pin $name lands at $along um, outside the $edge region $start-$end"
    }
    if {[llength [get_ports -quiet $name]] != 1} {
      flow_fail "pin $name of $def is no port of this design"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $pin_width $pin_height]
  }
  set ports [llength [get_ports *]]
  if {$ports != [llength $pins]} {
    flow_fail "$def places [llength $pins] pins, the design has $ports ports"
  }
}
