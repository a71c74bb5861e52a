set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set label "check-flat-timing $mode $corner"

proc give_up {message} {
  global label
  puts "$label: FAIL, $message"
  exit 1
}

# inputs
set netlists $::env(FLAT_NETLISTS)
set spefs [expr {[info exists ::env(FLAT_SPEFS)] ? $::env(FLAT_SPEFS) : ""}]
set missing {}
foreach path [list $::env(FLAT_SDC) {*}$netlists] {
  if {![file exists $path]} {
    lappend missing $path
  }
}
foreach entry $spefs {
  set path [lindex [split $entry =] end]
  if {![file exists $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  give_up "missing [join [lsort -unique $missing] {, }]"
}
if {![llength $netlists]} {
  give_up "no netlist given"
}

# libraries of the corner, without any hardened partition's own view
set platform $::env(PLATFORM_DIR)
# the kit's Liberty has timing groups on output pins, which OpenSTA reports one by one
suppress_msg 1212
set process [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    set path $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $process]
    if {![file exists $path]} {
      give_up "missing $path"
    }
    read_liberty $path
  }
}
# the SRAMs have only a typical view, which the SDC derates
foreach macro $::env(FLAT_MACROS) {
  set path $platform/lib/NLDM/$macro.lib
  if {![file exists $path]} {
    give_up "missing $path"
  }
  read_liberty $path
}

# netlists and parasitics
foreach path $netlists {
  if {[catch {read_verilog $path} message]} {
    give_up "$path could not be read: $message"
  }
}
# a module that no netlist defines would be timed as an empty black box
sta::redirect_string_begin
set linked [catch {link_design $::env(FLAT_TOP)} message]
set link_log [sta::redirect_string_end]
puts -nonewline $link_log
if {$linked} {
  give_up "link of $::env(FLAT_TOP) failed: $message"
}
set black_boxes [regexp -all -inline {module (\S+) not found} $link_log]
if {[llength $black_boxes]} {
  give_up "no netlist defines [join [lsort -unique [lmap {match name} $black_boxes {set name}]] {, }]"
}
foreach entry $spefs {
  lassign [split $entry =] instance path
  if {$path eq ""} {
    set path $instance
    set instance ""
  }
  set scope [expr {$instance eq "" ? {} : [list -path $instance]}]
  if {[catch {read_spef {*}$scope $path} message]} {
    give_up "$path could not be read: $message"
  }
}

# constraints
# The SDC's at_mean_arrival propagates the clocks once the tree is built. A database before the clock tree
# is timed with ideal clocks instead.
set ::clock_tree_built $::env(FLAT_CLOCK_TREE_BUILT)
if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
  give_up "$::env(FLAT_SDC) could not be read: $message"
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# parasitics cover every driven net
set parasitics "no parasitics"
if {[llength $spefs]} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    give_up "report_parasitic_annotation could not be read"
  }
  if {$unannotated > 0} {
    puts $annotation
    give_up "$unannotated drivers without parasitics"
  }
  set parasitics "[llength $spefs] SPEF files"
}

# slack
set report $::env(FLAT_REPORT)
report_checks -path_delay max -group_path_count 5 -digits 1 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -digits 1 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
set figures [format "setup WNS %.1f ps (%d endpoints failing), hold WNS %.1f ps (%d endpoints failing), %s, %s" \
               [expr {min(0.0, $setup)}] $setup_failing [expr {min(0.0, $hold)}] $hold_failing $::env(FLAT_TOP) $parasitics]
puts [format "worst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]
if {$setup < 0 || $hold < 0} {
  puts "$label: FAIL, $figures, paths in $report"
  exit 1
}
puts "$label: PASS, $figures"
