set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc track_positions {layer_name axis low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  set positions {}
  foreach position [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}] {
    set um [expr {$position / double($dbu)}]
    if {$um >= $low && $um <= $high} {
      lappend positions $um
    }
  }
  return $positions
}

# a pin reaches 0.24 um into the die from its edge, and its location is its centre
proc place_on {name layer edge position} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / double($dbu)}]
  switch $edge {
    south {set location [list $position 0.12]; set size [list $width 0.24]}
    east {set location [list [expr {[$die xMax] / double($dbu) - 0.12}] $position]; set size [list 0.24 $width]}
    west {set location [list 0.12 $position]; set size [list 0.24 $width]}
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size
}

# channel ports on the south edge, in the controller complex's order
set channel [concat [port_names ch_cmd_*] [port_names ch_rd_*] [port_names ch_wr_*] [port_names ch_bw_*]]
set tracks [track_positions M5 x 1.0 [expr {$die_width - 1.0}]]
set stride [expr {double([llength $tracks] - 1) / ([llength $channel] - 1)}]
if {$stride < 2} {
  utl::error FLW 101 "[llength $channel] channel pins need [expr {2 * [llength $channel]}] M5 tracks, the south edge has [llength $tracks]"
}
set index 0
foreach name $channel {
  place_on $name M5 south [lindex $tracks [expr {round($index * $stride)}]]
  incr index
}

# link band on both side edges
# The band lies under the extent table, level with the spine's routing band at the top. A lane's inner pin
# (up_*, dn_*) and its outer twin (nbr_up_*, nbr_dn_*) share height and layer, so the relay wires of two
# abutting copies run straight across the channel between them. The band uses every other track of M4 and
# M6, and M6 slots keep clear of the power straps. Data lanes take the top of the band, next to the
# spine's band, and message lanes the bottom.
set core [$block getCoreArea]
set extent_height [expr {[[[ord::get_db] findMaster fakeram_256x128] getHeight] / double($dbu)}]
set band_high [expr {[$core yMax] / double($dbu) - $extent_height - $::env(MACRO_ROWS_HALO_Y)}]
set band_low [expr {$band_high - $::env(LINK_BAND_HEIGHT)}]
set strap_pitch $::env(M6_STRAP_PITCH)
set strap_offset $::env(M6_STRAP_OFFSET)
set strap_span [expr {2 * $::env(M6_STRAP_WIDTH) + $::env(M6_STRAP_SPACING)}]
set slots {}
foreach y [lmap {y skip} [track_positions M4 y $band_low $band_high] {set y}] {
  lappend slots [list $y M4]
}
foreach y [lmap {y skip} [track_positions M6 y $band_low $band_high] {set y}] {
  set phase [expr {fmod($y - $strap_offset + $strap_pitch, $strap_pitch)}]
  if {$phase > $strap_span + 0.1 && $phase < $strap_pitch - 0.1} {
    lappend slots [list $y M6]
  }
}
set slots [lsort -real -decreasing -index 0 $slots]

set link [concat [port_names up_dat_*] [port_names dn_dat_*] [port_names up_msg_*] [port_names dn_msg_*]]
if {[llength $link] > [llength $slots]} {
  utl::error FLW 102 "[llength $link] link pins need more than the [llength $slots] slots between $band_low and $band_high um"
}
foreach name $link slot [lrange $slots 0 [expr {[llength $link] - 1}]] {
  lassign $slot y layer
  place_on $name $layer east $y
  place_on nbr_$name $layer west $y
}

# clock, reset, scan and partition number at the south end of the inner edge
# The top drives them from its pins in the spine's segment of the south edge, and for an outer partition
# the route runs through the port buffer strip under the inner one, so the pins sit just above that strip.
set control [concat clk rst_n scan_en [port_names part_id*] [port_names scan_in*] [port_names scan_out*]]
set tracks [track_positions M4 y 2.0 $band_low]
set index 0
foreach name $control {
  place_on $name M4 east [lindex $tracks [expr {4 * $index}]]
  incr index
}

set unplaced [lmap bterm [$block getBTerms] {expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}}]
if {[llength $unplaced]} {
  utl::error FLW 103 "pins without a place: $unplaced"
}
