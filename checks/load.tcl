proc give_up {message} {
  puts "$::label: FAIL, $message"
  exit 1
}

# a database, or a DEF with the LEF files in CHECK_LEFS
proc load_layout {path} {
  if {![file exists $path]} {
    give_up "missing $path"
  }
  if {[file extension $path] eq ".def"} {
    foreach lef $::env(CHECK_LEFS) {
      if {![file exists $lef]} {
        give_up "missing $lef"
      }
      read_lef $lef
    }
    read_def $path
  } else {
    read_db $path
  }
  return [ord::get_db_block]
}

proc physical_only {master} {
  return [expr {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [string match ENDCAP* [$master getType]]}]
}

proc area_um2 {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
}
