set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# timing libraries at the slow corner
set platform $::env(PLATFORM_DIR)
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
# a macro's view is the kit's, or else a hardened partition's slow model
foreach master [lsort -unique [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}}]] {
  set view $platform/lib/NLDM/$master.lib
  if {![file exists $view] && [info exists ::env(VIEW_DIR)]} {
    set view $::env(VIEW_DIR)/${master}_slow.lib
  }
  if {![file exists $view]} {
    fail "no timing view of $master"
    continue
  }
  read_liberty $view
}

# constraints that match nothing
utl::teeStringBegin
read_sdc $::env(FLOW_SDC)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    fail "SDC: $line"
  }
}

# unconstrained endpoints, unclocked registers, loops
# Every register sees two clocks in the flow SDC, core_clk and the shift clock that times scan_en, so the
# check of registers with several clocks is left out.
utl::teeStringBegin
check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -loops -generated_clocks
set setup_log [string trim [utl::teeStringEnd]]
if {$setup_log ne ""} {
  fail "check_setup:\n$setup_log"
}

# placed timing at the slow corner, for the record
source $platform/setRC.tcl
estimate_parasitics -placement
report_wns
report_tns

# legal placement, macros included
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach macro $macros {
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER FIXED}} {
    fail "[$macro getName] is [$macro getPlacementStatus], not fixed"
  }
  set box [$macro getBBox]
  set core [$block getCoreArea]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$macro getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "[$macro getName] overlaps [$other getName]"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "$net grid: $message"
  }
}

if {$failures} {
  puts "check_placed: $failures failures"
  exit 1
}
puts "check_placed: clean"
