set label "check-pin-order"
source [file join [file dirname [info script]] load.tcl]
set order_path $::env(PIN_ORDER)
if {![file exists $order_path]} {
  give_up "missing $order_path"
}
set block [load_layout $::env(CHECK_ODB)]

# The order file names one port or pattern a line, from west to east. A pattern may use * and ?, and the
# rest of a line after the first word, or after #, is not read.
set entries {}
set file [open $order_path]
foreach line [split [read $file] "\n"] {
  set line [string trim [lindex [split $line #] 0]]
  if {$line ne ""} {
    lappend entries [lindex $line 0]
  }
}
close $file
if {![llength $entries]} {
  give_up "$order_path names no port"
}
set patterns [lmap entry $entries {
  string cat ^ [string map {\\* .* \\? .} [regsub -all {[][\\.^$+(){}|*?]} $entry {\\&}]] \$
}]

# pins on the south edge, from west to east
set die_bottom [[$block getDieArea] yMin]
set south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] == $die_bottom} {
        lappend south [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName]]
      }
    }
  }
}
set south [lsort -integer -index 0 [lsort -index 1 -dictionary $south]]
if {![llength $south]} {
  give_up "no pin on the south edge of [$block getName]"
}

# each pin takes the first entry that matches it, and the entries must not go back
set failures 0
set used {}
set previous -1
set previous_pin ""
foreach pin $south {
  set name [lindex $pin 1]
  set position -1
  for {set index 0} {$index < [llength $patterns]} {incr index} {
    if {[regexp [lindex $patterns $index] $name]} {
      set position $index
      break
    }
  }
  if {$position < 0} {
    puts "  $name is on the south edge and not in $order_path"
    incr failures
    continue
  }
  dict set used $position 1
  if {$position < $previous} {
    if {$failures < 10} {
      puts "  $name ([lindex $entries $position]) should lie west of $previous_pin ([lindex $entries $previous])"
    }
    incr failures
  }
  set previous [expr {max($previous, $position)}]
  set previous_pin $name
}
for {set index 0} {$index < [llength $entries]} {incr index} {
  if {![dict exists $used $index]} {
    puts "  [lindex $entries $index] matches no pin on the south edge"
    incr failures
  }
}
set figures "[llength $south] south pins against [llength $entries] entries of $order_path, $failures out of order or unmatched, [$block getName]"
if {$failures} {
  puts "$label: FAIL, $figures"
  exit 1
}
puts "$label: PASS, $figures"
