# usage: tclsh flow/crb_top/bumps.tcl ?DIE_WIDTH DIE_HEIGHT?
#        prints the core and the pad centres for the die of the committed configuration, or for the given die

# committed configuration
# Run alone, the script reads the exports of both levels' config.mk as the flow would set them.
set bump_alone [expr {[info exists ::argv0] && [file normalize [info script]] eq [file normalize $::argv0]}]
if {$bump_alone} {
  foreach level {crb_chan crb_top} {
    set file [open [file join [file dirname [info script]] .. $level config.mk]]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^export (\w+) = (.*)$} $line -> name value]} {
        set ::env($name) [string trim $value]
      }
    }
    close $file
  }
}

# pads
# Each bump has a 16 um pad and lands on five M9 straps of its rail. VSS and VDD alternate every half pitch
# along a row, starting with VSS, and the rows stand one pitch apart. The north row is placed from the core's
# top, 12.33 um under it as on the outline of release 1.0, so that it stays over the spine's north row of
# SRAMs on any core height, and the other rows follow to the south while a whole pad fits.
set bump_pitch $::env(CHIP_STRAP_PITCH)
set bump_pad 16.0
set bump_first_column 9.2
set bump_north_row 12.33
set bump_straps 5
set bump_strap_pitch 3.2
set bump_strap_width 2.0

# sites and rows on a core
# A site or row is taken only where the whole pad lies on the core, so that every source of the IR analysis
# stands on an M9 strap and the north row stays inside the core.
proc bump_sites {core_width} {
  global bump_pitch bump_pad bump_first_column
  return [expr {int(floor(($core_width - $bump_first_column - $bump_pad / 2) / ($bump_pitch / 2) + 1e-9)) + 1}]
}

proc bump_rows {core_height} {
  global bump_pitch bump_pad bump_north_row
  return [expr {int(floor(($core_height - $bump_north_row - $bump_pad / 2) / $bump_pitch + 1e-9)) + 1}]
}

# centre of the south row above the core's south edge
proc bump_first_row {core_height} {
  global bump_pitch bump_north_row
  return [expr {round(1000 * ($core_height - $bump_north_row - ([bump_rows $core_height] - 1) * $bump_pitch)) / 1000.0}]
}

if {!$bump_alone} {
  return
}

# die
# Without a die given, the die is derived as crb_top/floorplan.tcl derives it from the partition's outline,
# which is its core with four sites and one row around it.
set site_width 0.054
set row_height 0.27
if {[llength $argv] == 2} {
  lassign $argv die_right die_top
  set core_left [expr {4 * $site_width}]
  set core_right [expr {$die_right - $core_left}]
  set core_top [expr {$die_top - $row_height}]
} elseif {[llength $argv] == 0} {
  set partition_width [format %.3f [expr {($::env(CHAN_CORE_SITES) + 8) * $site_width}]]
  set partition_height [format %.3f [expr {($::env(CHAN_CORE_ROWS) + 2) * $row_height}]]
  set width [expr {2 * $::env(TOP_MARGIN) + 4 * $partition_width + 2 * $::env(TOP_CHANNEL_WIDTH) + $::env(TOP_SPINE_WIDTH)}]
  set core_sites [expr {int(ceil(($width - 8 * $site_width) / $site_width))}]
  set core_top [expr {2.16 * ceil(($::env(TOP_STRIP_HEIGHT) + $partition_height) / 2.16)}]
  set core_left [expr {4 * $site_width}]
  set core_right [expr {$core_left + $core_sites * $site_width}]
  set die_right [expr {$core_right + $core_left}]
  set die_top [expr {$core_top + $row_height}]
} else {
  puts stderr "usage: tclsh flow/crb_top/bumps.tcl ?DIE_WIDTH DIE_HEIGHT?"
  exit 1
}
lassign [lmap value [list $core_left $row_height $core_right $core_top] {format %.3f $value}] core_x0 core_y0 core_x1 core_y1
puts [format "die %.3f %.3f" $die_right $die_top]
puts "core $core_x0 $core_y0 $core_x1 $core_y1"
puts "landing $bump_straps $bump_strap_pitch $bump_strap_width $bump_pad"

# pad centres
# VSS takes the even sites and VDD the odd ones, each listed by column and then by row from the south.
set sites [bump_sites [expr {$core_x1 - $core_x0}]]
set rows [bump_rows [expr {$core_y1 - $core_y0}]]
foreach {net first} {VSS 0 VDD 1} {
  for {set site $first} {$site < $sites} {incr site 2} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {$core_x0 + $bump_first_column + $site * $bump_pitch / 2}]
      set y [expr {$core_y0 + [bump_first_row [expr {$core_y1 - $core_y0}]] + $row * $bump_pitch}]
      puts "pad $net $x $y"
    }
  }
}
