# Clock insertion delay and skew at the registers, one corner a session

set checks_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $checks_dir] prase_che setup.tcl]
source [file join $checks_dir common.tcl]

set def_file [check_setting LAYOUT_DEF]
set corner [check_setting CORNER]
set sdc_file [check_setting CLOCK_SDC]
set clock_ports [check_setting CLOCK_PORTS]
if {$corner ni $corners} {
  check_fail "unknown corner $corner, expected one of $corners"
}
read_layout $def_file
set block [ord::get_db_block]

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"}]
}

proc is_clock_gate {inst} {
  return [expr {[$inst findITerm GCLK] ne "NULL"}]
}

# buffers and inverters: one signal input A, one output X or Y
proc tree_output {inst} {
  if {[$inst findITerm A] eq "NULL" || [is_register $inst]} {
    return ""
  }
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  if {$inputs != 1} {
    return ""
  }
  foreach pin {X Y} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# Clock network of a port, through buffers, inverters and clock gates.
# Returns the tree cells, the registers hung on an unbuffered net (the
# port's own or a clock gate's output), and the largest register fanout.
proc clock_network {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    check_fail "no clock port $port"
  }
  set frontier [list [list [$bterm getNet] root]]
  set seen {}
  set buffers 0
  set unbuffered 0
  set registers 0
  while {[llength $frontier]} {
    set frontier [lassign $frontier item]
    lassign $item net source
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        incr registers
        if {$source ne "buffer"} {
          incr unbuffered
        }
      } elseif {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        set out [[$inst findITerm GCLK] getNet]
        if {$out ne "NULL"} {
          lappend frontier [list $out gate]
        }
      } else {
        set output [tree_output $inst]
        if {$output ne "" && [$output getNet] ne "NULL"} {
          incr buffers
          lappend frontier [list [$output getNet] buffer]
        }
      }
    }
  }
  return [list $buffers $unbuffered $registers]
}

# a clock tree, or no figures
set missing {}
foreach port $clock_ports {
  lassign [clock_network $port] buffers unbuffered registers
  puts "clock $port: $registers registers, $buffers tree cells, $unbuffered registers on the port or a clock gate directly"
  if {$registers == 0} {
    check_fail "clock $port reaches no register"
  }
  if {$buffers == 0 || $unbuffered > 0} {
    lappend missing $port
  }
}
if {[llength $missing]} {
  check_fail "no clock tree for [join $missing {, }] in $def_file, so no insertion delay or skew"
}

# timing views of the corner, propagated clocks
foreach lib $libs($corner) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
# A SPEF that names the flat cells otherwise than the DEF leaves drivers
# unannotated, and their wires would count as none, so any such driver
# stops the script.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    check_fail "no annotation figures after reading $::env(SPEF)"
  }
  if {$unannotated + $partial > 0} {
    check_fail "$::env(SPEF) leaves $unannotated drivers unannotated and $partial in part"
  }
  set wires "parasitics from $::env(SPEF)"
} else {
  source $rc_script
  estimate_parasitics -placement
  set wires "wires estimated from placement"
}

puts "layout: $def_file"
puts "corner: $corner, $wires"
foreach clock $clock_ports {
  set late {}
  set early {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock] || [is_clock_gate $inst]} {
      continue
    }
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  set count [llength $late]
  if {$count == 0} {
    check_fail "no register clock pin of $clock in the timer"
  }
  foreach side {late early} values [list $late $early] {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    puts [format "clock %s %s %s: %d registers, insertion %.3f to %.3f ns, mean %.3f, skew %.3f ns" \
      $clock $corner $side $count $low $high $mean [expr {$high - $low}]]
  }
}
puts "CHECK-PASS: clock figures"
exit 0
