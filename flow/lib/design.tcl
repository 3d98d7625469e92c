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
proc macro_role {inst} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match *256x64* $master]} {
    return channel
  }
  if {[string match -nocase *posterior* $name]} {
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
