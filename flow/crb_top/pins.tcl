set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# ORFS sources this file inside a procedure, so the pin width is shared through the global namespace
set ::pin_width [expr {[[[[ord::get_db] getTech] findLayer M5] getWidth] / double($dbu)}]

proc south_pin {name x} {
  place_pin -pin_name $name -layer M5 -location [list $x 0.12] -pin_size [list $::pin_width 0.24]
}

# the partition pin that a port reaches, through buffers that synthesis left
proc partition_pin {bterm} {
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getName] eq "crb_chan"} {
        return $iterm
      }
      if {[string match BUF* [$master getName]]} {
        foreach other [[$iterm getInst] getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
            lappend queue [$other getNet]
          }
          if {[$other isInputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
            lappend queue [$other getNet]
          }
        }
      }
    }
  }
  return ""
}

# order from the committed pin order file
set order {}
set file [open $::env(TOP_PIN_ORDER)]
foreach line [split [read $file] "\n"] {
  if {$line ne "" && ![string match "#*" $line]} {
    lappend order $line
  }
}
close $file
set ports [lsort [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] eq "SIGNAL" ? [$bterm getName] : [continue]}}]]
if {[lsort $order] ne $ports} {
  utl::error FLW 221 "$::env(TOP_PIN_ORDER) does not list exactly the ports of [$block getName]"
}

# channel pins straight below their partition's pins
set spine {}
set previous 0
foreach name $order {
  if {![string match ch* $name]} {
    lappend spine $name
    continue
  }
  set iterm [partition_pin [$block findBTerm $name]]
  if {$iterm eq ""} {
    utl::error FLW 222 "$name reaches no partition pin"
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / double($dbu)}]
  if {$x <= $previous} {
    utl::error FLW 223 "$name at $x um breaks the pin order"
  }
  set previous $x
  south_pin $name $x
}

# host, clock, reset, scan and metadata pins spread over the spine's segment, on M5 tracks
set partitions [lsort -real -index 0 [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "crb_chan" ? [list [expr {[[$inst getBBox] xMin] / double($dbu)}] $inst] : [continue]}
}]]
set spine_left [expr {[[[lindex $partitions 1 1] getBBox] xMax] / double($dbu) + 2.0}]
set spine_right [expr {[[[lindex $partitions 2 1] getBBox] xMin] / double($dbu) - 2.0}]
set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]]
set tracks [lmap x [$grid getGridX] {expr {$x / double($dbu) >= $spine_left && $x / double($dbu) <= $spine_right ? $x / double($dbu) : [continue]}}]
set stride [expr {double([llength $tracks] - 1) / ([llength $spine] - 1)}]
if {$stride < 2} {
  utl::error FLW 224 "[llength $spine] spine pins need [expr {2 * [llength $spine]}] M5 tracks, the segment has [llength $tracks]"
}
set index 0
foreach name $spine {
  south_pin $name [lindex $tracks [expr {round($index * $stride)}]]
  incr index
}
