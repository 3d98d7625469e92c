# Functional changes on spare cells
#
# A change takes free spares, moves the pins of existing gates from one net
# to another and never adds, removes or moves a cell. Every net whose pins
# change is listed, so that its wires can be routed again.

set ::spares_used {}
set ::eco_touched [dict create]

proc touch_net {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::eco_touched [$net getName] $net
  }
}

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  flow_fail "[$inst getName] has no output pin"
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a spare is free while its output drives nothing
proc spare_is_free {inst} {
  return [expr {[[output_iterm $inst] getNet] eq "NULL"}]
}

# Point of a new gate: the mean of the instances on its nets, the gate's
# own drivers and the pins that it will drive.
proc mean_point {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [inst_point $inst] px py
    incr x $px
    incr y $py
  }
  set count [llength $insts]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc nearest_free_spare {master_name point} {
  lassign $point x y
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_spare $inst] || [[$inst getMaster] getName] ne $master_name || ![spare_is_free $inst]} {
      continue
    }
    lassign [inst_point $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    flow_fail "no free spare $master_name is left"
  }
  return $best
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Move a pin to another net.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    touch_net $old
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  $iterm connect $net
  touch_net $net
  $inst setDoNotTouch $held
}

# Take the nearest free spare of a kind, connect its inputs by pin name and
# give its output a new net. The loads are the pins that the output will
# drive, which only place the gate here. Returns the output net.
proc spare_gate {master_name inputs name {loads {}}} {
  set near {}
  dict for {pin net} $inputs {
    if {![net_has_room $net]} {
      flow_fail "[$net getName] already drives $::eco_fanout_limit pins, so it can't take $name"
    }
    set driver [driver_inst $net]
    if {$driver ne ""} {
      lappend near $driver
    }
  }
  foreach iterm $loads {
    lappend near [$iterm getInst]
  }
  set spare [nearest_free_spare $master_name [mean_point $near]]
  $spare setDoNotTouch 0
  dict for {pin net} $inputs {
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      flow_fail "$master_name has no pin $pin"
    }
    move_pin $iterm $net
  }
  set net [odb::dbNet_create [ord::get_db_block] eco_$name]
  [output_iterm $spare] connect $net
  touch_net $net
  $spare setDoNotTouch 1
  lappend ::spares_used [list $name $spare $near]
  return $net
}

# the Liberty's fanout limit
set ::eco_fanout_limit 8

proc net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc net_has_room {net} {
  return [expr {[net_loads $net] < $::eco_fanout_limit}]
}

proc is_buffer {master_name} {
  return [expr {[string match sg13g2_buf_* $master_name] || [string match sg13g2_dlygate* $master_name]}]
}

proc is_inverter {master_name} {
  return [string match sg13g2_inv_* $master_name]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"}]
}

# Loads of a net through buffers and inverters, as {iterm inverted}, and
# the nets met on the way, as {net inverted}.
proc chain_loads {net {inverted 0}} {
  set loads {}
  set nets [list [list $net $inverted]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_buffer $master] || [is_inverter $master]} {
      set flip [expr {[is_inverter $master] ? !$inverted : $inverted}]
      set next [[output_iterm $inst] getNet]
      if {$next ne "NULL"} {
        lassign [chain_loads $next $flip] more more_nets
        lappend loads {*}$more
        lappend nets {*}$more_nets
      }
    } else {
      lappend loads [list $iterm $inverted]
    }
  }
  return [list $loads $nets]
}

# registers that a gate's output reaches through logic
proc cone_registers {inst} {
  set seen [dict create $inst 1]
  set queue [list $inst]
  set registers {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set next [$load getInst]
        if {[dict exists $seen $next]} {
          continue
        }
        dict set seen $next 1
        if {[is_register $next]} {
          lappend registers [$next getName]
        } else {
          lappend queue $next
        }
      }
    }
  }
  return $registers
}

# The pins through which a signal reaches a group of registers alone: the
# signal's loads, past buffers and inverters, whose gates feed only
# registers whose names begin with the prefix.
proc entry_pins {net prefix} {
  lassign [chain_loads $net] loads nets
  set entries {}
  foreach item $loads {
    lassign $item iterm inverted
    set registers [cone_registers [$iterm getInst]]
    if {![llength $registers]} {
      continue
    }
    set inside 1
    foreach name $registers {
      if {[string first $prefix $name] != 0} {
        set inside 0
        break
      }
    }
    if {$inside} {
      lappend entries $item
    }
  }
  return [list $entries $nets]
}

# a net of the chain, of one polarity, that can take one more load
proc chain_net_with_room {nets polarity} {
  foreach item $nets {
    lassign $item net inverted
    if {$inverted == $polarity && [net_has_room $net]} {
      return $net
    }
  }
  return ""
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    flow_fail "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    flow_fail "no net $name"
  }
  return $net
}

proc pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    flow_fail "$inst_name/$pin is not connected"
  }
  return [$iterm getNet]
}
