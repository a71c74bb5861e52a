read_db $::env(ROUTED_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
utl::info FLW 241 "[$block getName] loaded from [file tail $::env(ROUTED_ODB)]"

# the band is the soft blockage under the north row
set band ""
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set band [$blockage getBBox]
  }
}
if {$band eq ""} {
  utl::error FLW 242 "no link band in [$block getName]"
}
set band_box [list [$band xMin] [$band yMin] [$band xMax] [$band yMax]]

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  utl::error FLW 243 "no global routing grid in [file tail $::env(ROUTED_ODB)]"
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set die_box [list [[$block getDieArea] xMax] [[$block getDieArea] yMax]]
lappend xs [lindex $die_box 0]
lappend ys [lindex $die_box 1]

# gcells whose centre lies in a region
proc cells_in {box} {
  global xs ys
  lassign $box x0 y0 x1 y1
  set found {}
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2}]
    if {$x < $x0 || $x > $x1} {
      continue
    }
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2}]
      if {$y >= $y0 && $y <= $y1} {
        lappend found [list $i $j]
      }
    }
  }
  return $found
}

# signal demand of each gcell and layer from the route guides that the global router stores
# A guide covers whole gcells, and a guide on a layer that crosses a gcell takes one track of it.
proc guide_demand {box} {
  global xs ys
  lassign $box x0 y0 x1 y1
  set demand [dict create]
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      set g [$guide getBox]
      if {[$g xMax] <= $x0 || [$g xMin] >= $x1 || [$g yMax] <= $y0 || [$g yMin] >= $y1} {
        continue
      }
      set layer [[$guide getLayer] getName]
      set i0 [expr {max(0, [lsearch -sorted -integer -bisect $xs [$g xMin]])}]
      set j0 [expr {max(0, [lsearch -sorted -integer -bisect $ys [$g yMin]])}]
      for {set i $i0} {$i < [llength $xs] - 1 && [lindex $xs $i] < [$g xMax]} {incr i} {
        for {set j $j0} {$j < [llength $ys] - 1 && [lindex $ys $j] < [$g yMax]} {incr j} {
          dict incr demand "$layer $i $j"
        }
      }
    }
  }
  return $demand
}

# The grid's capacity is every track of a gcell, and its usage adds to the wires whatever the router may
# not use there: supply straps, obstructions and the platform's 25% reserve. Overflow is usage over capacity,
# as in the router's own report. The guide count is the signal wiring alone.
proc report_region {title box} {
  global grid tech
  set cells [cells_in $box]
  set demand [guide_demand $box]
  utl::report $title
  utl::report [format "  %-6s %-10s %9s %9s %7s %9s %9s %10s" layer direction tracks used used% guides overflow "over gcells"]
  foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    set capacity 0.0
    set usage 0.0
    set wires 0
    set overflow 0.0
    set over 0
    foreach cell $cells {
      lassign $cell i j
      set c [$grid getCapacity $layer $i $j]
      set u [$grid getUsage $layer $i $j]
      set capacity [expr {$capacity + $c}]
      set usage [expr {$usage + $u}]
      if {[dict exists $demand "$name $i $j"]} {
        incr wires [dict get $demand "$name $i $j"]
      }
      if {$u > $c} {
        set overflow [expr {$overflow + $u - $c}]
        incr over
      }
    }
    utl::report [format "  %-6s %-10s %9.0f %9.0f %6.1f%% %9d %9.0f %10d" $name [string tolower [$layer getDirection]] \
      $capacity $usage [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0}] $wires $overflow $over]
  }
  utl::report "  [llength $cells] gcells"
}

lassign $band_box bx0 by0 bx1 by1
report_region [format "link band, %.2f to %.2f um by %.2f to %.2f um" \
  [expr {$bx0 / double($dbu)}] [expr {$bx1 / double($dbu)}] [expr {$by0 / double($dbu)}] [expr {$by1 / double($dbu)}]] $band_box
report_region "spine under the band" [list $bx0 0 $bx1 $by0]
report_region "whole die" [list 0 0 {*}$die_box]

# congestion picture
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
gui::fit
set area [list 0 0 [expr {[lindex $die_box 0] / double($dbu)}] [expr {[lindex $die_box 1] / double($dbu)}]]
save_image -area $area -resolution [expr {[lindex $area 2] / 1600.0}] $::env(CONGESTION_PNG)
utl::info FLW 244 "congestion picture in $::env(CONGESTION_PNG)"
