# Clock slew at TT on an extracted layout, as sign-off judges it: the slew at every register clock pin, in a
# session that loads the typical Liberty alone. The flow's other sessions hold the SS and FF corners only, and
# a clock leaf that keeps 70 ps at SS can still pass 60 ps at TT.
#
# ECO_START is the database, ECO_SPEF its parasitics, ECO_PLATFORM the kit, ECO_TYPICAL_LIBS the macros'
# typical views. Each pin over ECO_CLOCK_SLEW_TARGET ps is written to ECO_CLOCK_SLEW_LIST as a Tcl list of its
# instance, its pin and its slew in ps, worst first; the ECO (eco.tcl, clock_leaves.tcl) splits their leaves.
set platform $::env(ECO_PLATFORM)
set target $::env(ECO_CLOCK_SLEW_TARGET)
set list_file $::env(ECO_CLOCK_SLEW_LIST)

source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2\[12\]*.lib*]] {
    read_liberty $lib
  }
}
foreach lib $::env(ECO_TYPICAL_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_START)
set block [ord::get_db_block]
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
source $platform/setRC.tcl
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
set ::partition_hold_margin 10
set ::sram_hold_margin 0
set ::leaf_hold_margin 0
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set pins 0
set over {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    continue
  }
  incr pins
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $target} {
    lappend over [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [format %.1f $slew]]
  }
}
if {!$pins} {
  utl::error FLW 430 "no register clock pin in [file tail $::env(ECO_START)]"
}
set over [lsort -real -decreasing -index 2 $over]
set stream [open $list_file w]
foreach entry $over {
  puts $stream $entry
}
close $stream
if {[llength $over]} {
  lassign [lindex $over 0] inst_name pin_name worst
  utl::info FLW 431 [format "clock slew at TT: %d of %d register clock pins over %.0f ps, worst %.1f ps at %s/%s" \
    [llength $over] $pins $target $worst $inst_name $pin_name]
} else {
  set worst 0.0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  utl::info FLW 431 [format "clock slew at TT: 0 of %d register clock pins over %.0f ps, worst %.1f ps" $pins $target $worst]
}
