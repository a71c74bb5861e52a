set label "check-util"
source [file join [file dirname [info script]] load.tcl]
set block [load_layout $::env(CHECK_ODB)]
set target $::env(UTIL_TARGET)
set tolerance $::env(UTIL_TOLERANCE)
set partitions [expr {[info exists ::env(UTIL_PARTITIONS)] ? $::env(UTIL_PARTITIONS) : ""}]

# Utilization is the area of the logic cells, taps included, and of the SRAMs over the core area. At a top
# the hardened partitions' footprints leave both, so the figure is the top's own. Fill and decap cells are
# left out, so that the figure stays comparable from placement to the final database.
set cell_area 0.0
set macro_area 0.0
set partition_area 0.0
set partition_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [area_um2 [$inst getBBox]]
  if {[$master getName] in $partitions} {
    set partition_area [expr {$partition_area + $area}]
    incr partition_count
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $partitions] && $partition_count == 0} {
  give_up "no instance of $partitions in [$block getName]"
}
set core_area [area_um2 [$block getCoreArea]]
set own_area [expr {$core_area - $partition_area}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $own_area}]
set figures [format "%.1f%% against %s%% +/- %s, cells %.0f um2 and macros %.0f um2 over %.0f um2" \
               $utilization $target $tolerance $cell_area $macro_area $own_area]
if {$partition_count} {
  append figures [format " (core %.0f um2 less %d partitions of %.0f um2)" $core_area $partition_count $partition_area]
}
append figures ", [$block getName]"
if {abs($utilization - $target) > $tolerance} {
  puts "$label: FAIL, $figures"
  exit 1
}
puts "$label: PASS, $figures"
