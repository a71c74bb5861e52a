set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

proc move_iterm {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# scan flops
# Each DFFHQN becomes the SDFH of its drive and Vt. Both store D inverted on QN, so the function is kept, and
# SDFH also inverts SI, so every chain inverts once per flop.
set replaced 0
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $name -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      lappend refused "[$inst getName] ($name)"
      continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr replaced
  } elseif {![string match SDFH* $name] && ![string match ICG* $name]} {
    lappend refused "[$inst getName] ($name)"
  }
}
if {[llength $refused]} {
  utl::error FLW 121 "no scan twin for [llength $refused] registers: [lrange $refused 0 9]"
}
utl::info FLW 122 "replaced $replaced flops by scan flops"

# clock gates
# a gate whose test enable is tied off gets scan_en, so that shift clocks every flop
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  move_iterm $test_enable $scan_enable
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  incr gates
}
utl::info FLW 123 "connected the test enable of $gates clock gates to scan_en"
