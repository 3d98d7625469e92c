# Checks that stop a stage

# every endpoint timed
# Once port delays have a reference pin, the timer lists an input port that
# drives nothing (ahb_htrans[0], which the slave never reads) as an endpoint
# of its own. Such ports carry no path and are named, not failed.
proc check_constrained_endpoints {} {
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints -verbose
  set text [sta::redirect_string_end]
  set endpoints {}
  set idle {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(Warning|Unconstrained|\[)} $line]} {
      continue
    }
    if {[is_idle_input $line]} {
      lappend idle $line
    } else {
      lappend endpoints $line
    }
  }
  if {[llength $endpoints] || ([regexp -nocase {unconstrained} $text] && ![llength $idle])} {
    flow_fail "unconstrained endpoints:\n$text"
  }
  if {[llength $idle]} {
    puts "check: inputs that drive nothing, not timed: [join $idle {, }]"
  }
  puts "check: every endpoint is constrained"
}

proc is_idle_input {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    return 0
  }
  set net [$bterm getNet]
  return [expr {$net eq "NULL" || [llength [$net getITerms]] == 0}]
}

# macros legal: placed and fixed, inside the core, on the grid, in an allowed
# orientation, and clear of each other
proc check_macros {orientations} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [micron $::manufacturing_grid]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni $orientations} {
      lappend faults "$name stands in [$inst getOrient]"
    }
    set box [$inst getBBox]
    set llx [$box xMin]; set lly [$box yMin]; set urx [$box xMax]; set ury [$box yMax]
    if {$llx < [$core xMin] || $lly < [$core yMin] || $urx > [$core xMax] || $ury > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    if {$llx % $grid || $lly % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other ollx olly ourx oury} $boxes {
      if {$llx < $ourx && $ollx < $urx && $lly < $oury && $olly < $ury} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $llx $lly $urx $ury
  }
  if {[llength $boxes] == 0} {
    lappend faults "no macro found"
  }
  if {[llength $faults]} {
    flow_fail "illegal macros:\n[join $faults \n]"
  }
  puts "check: [expr {[llength $boxes] / 5}] macros legal"
}

# every supply pin on a supply net of its kind
proc check_supply_pins {} {
  set faults {}
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [$iterm getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      incr count
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is open"
      } elseif {[$net getSigType] ne $kind} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName] ([$net getSigType])"
      }
    }
  }
  if {[llength $faults]} {
    flow_fail "[llength $faults] supply pins unconnected:\n[join [lrange $faults 0 49] \n]"
  }
  puts "check: $count supply pins connected"
}
