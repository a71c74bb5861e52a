# a copy of a database, or of its netlist, with one deliberate fault for the checks' bad-input runs
set label "faulty copy"
source [file join [file dirname [info script]] load.tcl]
set block [load_layout $::env(CHECK_ODB)]
set db [ord::get_db]

proc first_scan_flop {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
      return $inst
    }
  }
  give_up "no scan flop with a connected SI"
}

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    give_up "no master $name in the database"
  }
  return $master
}

switch $::env(CHECK_FAULT) {
  scan_cut {
    set flop [first_scan_flop]
    [$flop findITerm SI] disconnect
    puts "fault: [$flop getName]/SI cut from its chain"
  }
  scan_enable {
    set flop [first_scan_flop]
    set tie [odb::dbInst_create $block [master_of TIELOx1_ASAP7_75t_R] fault_tie]
    set net [odb::dbNet_create $block fault_scan_enable]
    [$tie findITerm L] connect $net
    [$flop findITerm SE] connect $net
    puts "fault: [$flop getName]/SE tied low"
  }
  control_unknown {
    # back from the output through buffers and inverters to the register that drives it
    set net [[$block findBTerm $::env(CHECK_PORT)] getNet]
    while {1} {
      set driver [[$net getFirstOutput] getInst]
      set master [[$driver getMaster] getName]
      if {[string match SDFH* $master]} {
        break
      }
      if {![regexp {^(BUF|HB|INV)} $master]} {
        give_up "$::env(CHECK_PORT) is driven through $master, not from a register"
      }
      set net [[$driver findITerm A] getNet]
    }
    [$driver findITerm D] disconnect
    puts "fault: [$driver getName]/D, behind $::env(CHECK_PORT), left floating"
  }
  long_path {
    # 150 buffers take about 2 ns at the slow corner, far over the 1.25 ns cycle
    set flop [first_scan_flop]
    set net [[$flop findITerm D] getNet]
    for {set index 0} {$index < 150} {incr index} {
      set buffer [odb::dbInst_create $block [master_of BUFx2_ASAP7_75t_R] fault_buffer_$index]
      set next [odb::dbNet_create $block fault_net_$index]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $next
      set net $next
    }
    [$flop findITerm D] connect $net
    puts "fault: 150 buffers ahead of [$flop getName]/D"
  }
  slvt {
    set platform $::env(PLATFORM_DIR)
    if {[$db findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
      read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    }
    set swapped 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[regsub {_(R|L)$} $name _SL twin] && ![physical_only [$inst getMaster]]} {
        set master [$db findMaster $twin]
        if {$master ne "NULL" && [$inst swapMaster $master]} {
          incr swapped
        }
      }
    }
    puts "fault: $swapped cells swapped to their SLVT twins"
  }
  sparse {
    set removed 0
    set index 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [physical_only $master]} {
        continue
      }
      if {[incr index] % 2} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    puts "fault: $removed logic cells removed"
  }
  default {
    give_up "unknown fault $::env(CHECK_FAULT)"
  }
}

if {[file extension $::env(CHECK_OUT)] eq ".odb"} {
  write_db $::env(CHECK_OUT)
} else {
  set removed {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      if {[physical_only $master]} {
        lappend removed [$master getName]
      }
    }
  }
  write_verilog -remove_cells $removed $::env(CHECK_OUT)
}
