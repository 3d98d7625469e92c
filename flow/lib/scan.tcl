# Scan insertion by odb: flop swap, chain stitching, scan enable tree

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    flow_fail "no master $name"
  }
  return $master
}

# net of a port bit, by the port's name
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    flow_fail "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Each register becomes its scan twin under the same name, with the same
# connections, and its scan enable on the scan enable port. Scan data stays
# open until the chains are stitched.
proc swap_scan_registers {twins enable_port} {
  set block [ord::get_db_block]
  set enable [port_net $enable_port]
  set swapped 0
  set left {}
  foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    set old_name [$old_master getName]
    if {![dict exists $twins $old_name]} {
      if {[is_flop_master $old_master] && ![master_has_pin $old_master SCD]} {
        lappend left "[$inst getName] ($old_name)"
      }
      continue
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [find_master [dict get $twins $old_name]] $name]
    foreach {pin net} $pins {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable
    incr swapped
  }
  if {[llength $left]} {
    flow_fail "[llength $left] registers have no scan twin:\n[join [lrange $left 0 19] \n]"
  }
  puts "scan: $swapped registers swapped to scan twins"
  return $swapped
}

proc is_flop_master {master} {
  return [expr {![$master isBlock] && [$master isSequential]
    && [master_has_pin $master CLK] && [master_has_pin $master D]}]
}

proc master_has_pin {master pin} {
  return [expr {[$master findMTerm $pin] ne "NULL"}]
}

# Clock root of a pin: the port reached backwards through buffers,
# inverters and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next $input
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc scan_registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[master_has_pin [$inst getMaster] SCD]} {
      lappend registers $inst
    }
  }
  return $registers
}

# First stages of synchronizers: data straight from a register of the other
# clock or from a tie cell, or a name of the shared synchronizers.
proc is_first_stage {inst patterns} {
  set name [$inst getName]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} {
    return 1
  }
  set own [clock_root [$inst findITerm CLK]]
  foreach iterm [$data getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [$driver getMaster]
    if {[string match *tie* [$master getName]]} {
      return 1
    }
    if {[$master isSequential] && [$driver findITerm CLK] ne "NULL"} {
      if {[clock_root [$driver findITerm CLK]] ne $own} {
        return 1
      }
    }
  }
  return 0
}

proc location_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order of a chain: a snake through an even number of columns about the
# given width, up the first and down the next, so that the chain starts and
# ends at the south side of its registers, where the scan ports are. Tcl
# sorts stably, so the second sort keeps the first one's order in a column.
proc snake_order {insts column} {
  set xs {}
  foreach inst $insts {
    lappend xs [lindex [location_of $inst] 0]
  }
  set left [tcl::mathfunc::min {*}$xs]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $left + 1)}]
  set columns [expr {max(2, 2 * round(double($width) / (2 * $column)))}]
  set keyed {}
  foreach inst $insts x $xs {
    set y [lindex [location_of $inst] 1]
    set band [expr {min($columns - 1, ($x - $left) * $columns / $width)}]
    set key [expr {$band % 2 ? -$y : $y}]
    lappend keyed [list $band $key $inst]
  }
  set sorted [lsort -integer -index 1 $keyed]
  set sorted [lsort -integer -index 0 $sorted]
  set order {}
  foreach item $sorted {
    lappend order [lindex $item 2]
  }
  return $order
}

# Registers of one clock split into strips of equal count from west to
# east, each running the height of the core.
proc split_by_location {insts count} {
  set keyed {}
  foreach inst $insts {
    lassign [location_of $inst] x y
    lappend keyed [list $x $y $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set total [llength $sorted]
  set parts {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set part {}
    foreach item [lrange $sorted $first $last] {
      lappend part [lindex $item 2]
    }
    lappend parts $part
  }
  return $parts
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# The scan output port gets a net and a buffer of its own from the chain's
# last Q. Whatever drove the port before (a tie through a buffer, as
# synthesis leaves it, or a tie shared by several ports) is removed once it
# drives nothing else.
proc drive_scan_out {port source buffer_master index} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    flow_fail "no port $port"
  }
  set old [$bterm getNet]
  set net [odb::dbNet_create $block scan_out_chain_$index]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {[llength [$old getITerms]] == 1} {
          $iterm disconnect
          odb::dbNet_destroy $old
          remove_if_dead $driver
        }
        break
      }
    }
  }
  set buffer [odb::dbInst_create $block [find_master $buffer_master] scan_out_buffer_$index]
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $net
}

proc remove_if_dead {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_if_dead [$iterm getInst]
        break
      }
    }
  }
}

# Chains by clock and location. Returns the chains as lists of instance
# names, for the report.
proc stitch_scan_chains {chain_clocks in_port out_port patterns buffer_master} {
  set by_clock {}
  foreach inst [scan_registers] {
    set root [clock_root [$inst findITerm CLK]]
    dict lappend by_clock $root $inst
  }
  set chain_count [llength $chain_clocks]
  set chains {}
  foreach clock [lsort -unique $chain_clocks] {
    set indexes [lsearch -all $chain_clocks $clock]
    if {![dict exists $by_clock $clock]} {
      flow_fail "no scan register on clock $clock"
    }
    set parts [split_by_location [dict get $by_clock $clock] [llength $indexes]]
    foreach index $indexes part $parts {
      dict set chains $index $part
    }
    dict unset by_clock $clock
  }
  if {[dict size $by_clock]} {
    set lost {}
    dict for {root insts} $by_clock {
      lappend lost "[llength $insts] on '$root' (such as [[lindex $insts 0] getName])"
    }
    flow_fail "scan registers on no chain's clock: [join $lost {, }]"
  }

  set column [micron 60]
  set names {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set order [snake_order [dict get $chains $index] $column]
    # end away from a synchronizer's first stage
    set last [expr {[llength $order] - 1}]
    for {set back $last} {$back >= 0} {incr back -1} {
      if {![is_first_stage [lindex $order $back] $patterns]} {
        break
      }
    }
    if {$back < 0} {
      flow_fail "chain $index holds only synchronizer first stages"
    }
    if {$back != $last} {
      set tail [lindex $order $back]
      set order [lreplace $order $back $back]
      lappend order $tail
    }
    set previous [port_net "$in_port\[$index\]"]
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst Q]
    }
    drive_scan_out "$out_port\[$index\]" $previous $buffer_master $index
    set chain_names {}
    foreach inst $order {
      lappend chain_names [$inst getName]
    }
    lappend names $chain_names
    puts "scan: chain $index on [lindex $chain_clocks $index], [llength $order] registers"
  }
  return $names
}

# Scan enable tree, from the leaves up: the sinks are cut by location into
# groups of at most the fanout, each group gets a buffer at its centre, and
# the buffers are grouped again until the port can drive them.
proc buffer_tree {net_name buffer_master fanout} {
  set block [ord::get_db_block]
  set root [port_net $net_name]
  set master [find_master $buffer_master]
  set sinks {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set total [llength $sinks]
  set count 0
  set level 0
  while {[llength $sinks] > $fanout} {
    set groups [bisect $sinks [expr {([llength $sinks] + $fanout - 1) / $fanout}] 0]
    set inputs {}
    foreach group $groups {
      set name "${net_name}_tree_${level}_$count"
      incr count
      set buffer [odb::dbInst_create $block $master $name]
      # a net may not share its name with a cell in the written netlist
      set net [odb::dbNet_create $block ${name}_out]
      [$buffer findITerm X] connect $net
      set x 0
      set y 0
      foreach iterm $group {
        lassign [location_of [$iterm getInst]] ix iy
        incr x $ix
        incr y $iy
        $iterm disconnect
        $iterm connect $net
      }
      set size [llength $group]
      $buffer setLocation [expr {$x / $size}] [expr {$y / $size}]
      $buffer setPlacementStatus PLACED
      set input [$buffer findITerm A]
      $input connect $root
      lappend inputs $input
    }
    set sinks $inputs
    incr level
  }
  puts "scan: $net_name drives $total pins through $count buffers in $level levels"
}

# pins split into parts of near equal count, by halves across x and y
proc bisect {iterms parts axis} {
  if {$parts <= 1} {
    return [list $iterms]
  }
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [location_of [$iterm getInst]] $axis] $iterm]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set low_parts [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $low_parts / $parts}]
  set other [expr {1 - $axis}]
  return [concat \
    [bisect [lrange $sorted 0 [expr {$cut - 1}]] $low_parts $other] \
    [bisect [lrange $sorted $cut end] [expr {$parts - $low_parts}] $other]]
}
