# Reading a layout for the project's figure scripts

proc check_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CHECK-FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc check_fail {message} {
  puts "CHECK-FAIL: $message"
  exit 1
}

proc read_layout {def_file} {
  foreach lef [concat [list $::tech_lef $::cell_lef] $::macro_lefs] {
    read_lef $lef
  }
  if {![file exists $def_file]} {
    check_fail "no DEF $def_file"
  }
  read_def $def_file
  if {[ord::get_db_block] eq "NULL"} {
    check_fail "$def_file gives no block"
  }
}

proc area_um2 {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# fill, decap and tap cells belong to the rows, not to the design
proc is_row_filler {master} {
  set type [$master getType]
  set name [$master getName]
  return [expr {[string match CORE_SPACER* $type] || $type eq "CORE_WELLTAP"
    || [string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]
    || [string match -nocase *tap* $name]}]
}
