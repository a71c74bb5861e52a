set label "check-vt"
source [file join [file dirname [info script]] load.tcl]
set block [load_layout $::env(CHECK_ODB)]
set limit $::env(VT_LIMIT)

# logic cells only: macros, taps, fill and decap cells are left out
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  give_up "no logic cells in $::env(CHECK_ODB)"
}
set share [expr {100.0 * $slvt / $cells}]
set figures [format "%d SLVT of %d logic cells, %.1f%% against %s%%, %s" $slvt $cells $share $limit [$block getName]]
if {$share > $limit} {
  puts "$label: FAIL, $figures"
  exit 1
}
puts "$label: PASS, $figures"
