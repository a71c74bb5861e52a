set label "check-channels"
source [file join [file dirname [info script]] load.tcl]
set block [load_layout $::env(CHECK_ODB)]
set limit $::env(CHANNEL_LIMIT)
set dbu [$block getDbUnitsPerMicron]

# each pair stands side by side, and the plain channel between them is the gap between their outlines
set failures 0
set widest 0.0
foreach {west east} $::env(CHANNEL_PAIRS) {
  set boxes {}
  foreach name [list $west $east] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      give_up "no instance $name in [$block getName]"
    }
    lappend boxes [$inst getBBox]
  }
  lassign $boxes west_box east_box
  set width [expr {([$east_box xMin] - [$west_box xMax]) / double($dbu)}]
  set overlap [expr {(min([$west_box yMax], [$east_box yMax]) - max([$west_box yMin], [$east_box yMin])) / double($dbu)}]
  puts [format "%s to %s: %.2f um wide, %.2f um long" $west $east $width $overlap]
  if {$width < 0 || $overlap <= 0} {
    puts "  $west and $east do not stand side by side with $east to the east"
    incr failures
  } elseif {$width > $limit} {
    incr failures
  }
  set widest [expr {max($widest, $width)}]
}
set figures [format "widest channel %.2f um against %s um, %d pairs, %s" $widest $limit \
               [expr {[llength $::env(CHANNEL_PAIRS)] / 2}] [$block getName]]
if {$failures} {
  puts "$label: FAIL, $figures"
  exit 1
}
puts "$label: PASS, $figures"
