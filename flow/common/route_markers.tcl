# Markers of the router's last pass. A marker counts against the layout unless its only sources are one net and
# an obstruction, on the keep-out's layer, inside an SRAM keep-out strip and clear of the SRAM itself: the
# keep-out exists only in the router's session (sram_keepout.tcl), so such a shape breaks no rule of the kit.
read_db $::env(ROUTED_ODB)
source flow/common/sram_keepout.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {round($::sram_keepout_width * $dbu)}]

# keep-out strips and SRAM outlines
set strips {}
set macros {}
foreach edge [sram_pin_edges] {
  lassign $edge inst side
  set box [$inst getBBox]
  lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$side eq "west"} {
    lappend strips [list [expr {[$box xMin] - $width}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    lappend strips [list [$box xMax] [$box yMin] [expr {[$box xMax] + $width}] [$box yMax]]
  }
}
proc inside {box area} {
  lassign $box x1 y1 x2 y2
  lassign $area a1 b1 a2 b2
  expr {$x1 >= $a1 && $y1 >= $b1 && $x2 <= $a2 && $y2 <= $b2}
}
proc overlaps {box area} {
  lassign $box x1 y1 x2 y2
  lassign $area a1 b1 a2 b2
  expr {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2}
}

# markers
set stream [open $::env(ROUTE_DRC)]
set text [read $stream]
close $stream
set markers [regexp -all {violation type:} $text]
set keepout 0
set failed 0
set pattern {violation type: *(\S+)\s+srcs:([^\n]*)\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
set parsed 0
foreach {match type sources x1 y1 x2 y2 layer} [regexp -all -inline $pattern $text] {
  incr parsed
  set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
  set nets [regexp -all -inline {net:\S+} $sources]
  set in_strip [expr {[llength [lmap strip $strips {expr {[inside $box $strip] ? 1 : [continue]}}]] > 0}]
  set on_macro [expr {[llength [lmap macro $macros {expr {[overlaps $box $macro] ? 1 : [continue]}}]] > 0}]
  if {[string match *obstruction* $sources] && [llength $nets] == 1 && $layer eq $::sram_keepout_layer
      && $in_strip && !$on_macro} {
    incr keepout
    utl::info FLW 236 "keep-out marker: $type [string trim $sources] at ($x1, $y1) - ($x2, $y2) on $layer"
  } else {
    incr failed
    utl::warn FLW 237 "router marker: $type [string trim $sources] at ($x1, $y1) - ($x2, $y2) on $layer"
  }
}
if {$parsed != $markers} {
  utl::error FLW 238 "$::env(ROUTE_DRC): $markers markers, $parsed of them read"
}
if {$failed} {
  utl::error FLW 239 "route markers: FAIL, $failed of $markers markers against the layout, $keepout against the SRAM keep-out only"
}
utl::report "route markers: PASS, $markers markers, each against the SRAM keep-out only"
