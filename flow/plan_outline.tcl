# Derives the partition outline and the spine width from the synthesized cell areas of both levels, or
# from their placed areas where the two placement logs are given.
# usage: tclsh flow/plan_outline.tcl CHAN_SYNTH_STAT TOP_SYNTH_STAT PLATFORM_DIR ?CHAN_PLACE_LOG TOP_PLACE_LOG?

lassign $argv chan_stat top_stat platform chan_place_log top_place_log

set site 0.054
set row 0.27
set chan_utilization 0.54
set spine_utilization 0.52
set aspect 2.5

# top geometry around the partitions: port buffer strip, outer margins, plain channels
set strip 5.184
set margin 4.992
set channel 4.992

# cell sizes from the LEFs
proc lef_sizes {paths} {
  set sizes {}
  foreach path $paths {
    set file [open $path]
    set macro ""
    foreach line [split [read $file] "\n"] {
      if {[regexp {^MACRO (\S+)} $line -> macro]} {
        continue
      }
      if {$macro ne "" && [regexp {^\s*SIZE ([0-9.]+) BY ([0-9.]+)} $line -> width height]} {
        dict set sizes $macro [list $width $height]
        set macro ""
      }
    }
    close $file
  }
  return $sizes
}
set sizes [lef_sizes [concat [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] [glob $platform/lef/fakeram*.lef]]]

proc area_of {cell} {
  global sizes
  lassign [dict get $sizes $cell] width height
  return [expr {$width * $height}]
}

# cell counts of the whole design from the hierarchy section of a Yosys statistics report
# Each flop later becomes the scan flop of its drive and Vt, so its area grows by the difference.
proc level_areas {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set section [string range $text [string last "=== design hierarchy ===" $text] end]
  set cells 0
  set logic 0.0
  set scan 0.0
  set macros 0.0
  foreach line [split $section "\n"] {
    if {![regexp {^\s+([0-9]+)\s+\S+\s+(\S+)$} $line -> count cell]} {
      continue
    }
    if {[regexp {^(DFFHQNx[0-9])_ASAP7_75t_(.*)$} $cell -> flop vt]} {
      set twin [string map {DFFHQN SDFH} $flop]_ASAP7_75t_$vt
      set scan [expr {$scan + $count * ([area_of $twin] - [area_of $cell])}]
    }
    if {[string match *_ASAP7_75t_* $cell]} {
      incr cells $count
      set logic [expr {$logic + $count * [area_of $cell]}]
    } elseif {[string match fakeram* $cell]} {
      set macros [expr {$macros + $count * [area_of $cell]}]
    }
  }
  return [list $cells [expr {$logic + $scan}] $macros]
}

lassign [level_areas $chan_stat] chan_cells chan_logic chan_macros
lassign [level_areas $top_stat] top_cells top_logic top_macros

# placed areas
# The clock trees, hold buffers and later repair add to the placed area. The allowance of 7% for them is an
# estimate. The first routed partition, on older RTL, grew 14.6% from placement to its final database, most
# of it in hold buffers that the scan enable's single-cycle timing then cost.
set growth 1.07
proc placed_area {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {Design area ([0-9.]+) um\^2} $text -> area]} {
    error "no design area in $path"
  }
  return $area
}
if {$chan_place_log ne ""} {
  set file [open flow/crb_chan/config.mk]
  set config [read $file]
  close $file
  regexp {CHAN_CORE_SITES = ([0-9]+)} $config -> chan_sites_placed
  regexp {CHAN_CORE_ROWS = ([0-9]+)} $config -> chan_rows_placed
  set chan_footprint [expr {($chan_sites_placed + 8) * $site * ($chan_rows_placed + 2) * $row}]
  set chan_logic [expr {$growth * [placed_area $chan_place_log] - $chan_macros}]
  set top_logic [expr {$growth * ([placed_area $top_place_log] - 4 * $chan_footprint) - $top_macros}]
}
set chan_area [expr {($chan_logic + $chan_macros) / $chan_utilization}]
set spine_area [expr {($top_logic + $top_macros) / $spine_utilization}]

# die height
# Four partitions of full height, two plain channels, two outer margins and the spine make a die of the
# given aspect ratio. The width falls as the height grows, so bisection finds the height.
proc excess_width {height} {
  global chan_area spine_area strip channel margin aspect row site
  set chan_height [expr {$height - $strip - 3 * $row}]
  set chan_width [expr {$chan_area / $chan_height + 8 * $site}]
  return [expr {4 * $chan_width + 2 * $channel + 2 * $margin + $spine_area / ($height - 2 * $row) - $aspect * $height}]
}
set low 100.0
set high 1000.0
while {$high - $low > 0.001} {
  set middle [expr {($low + $high) / 2}]
  if {[excess_width $middle] > 0} {
    set low $middle
  } else {
    set high $middle
  }
}

# partition rows and sites
# The core top of a partition is a whole number of M4 tracks (rows + 1 a multiple of 8), so that an SRAM
# flush with it has its pins on track.
set chan_rows [expr {8 * round(($low - $strip - 3 * $row) / $row / 8.0) - 1}]
set chan_sites [expr {int(ceil($chan_area / ($chan_rows * $row) / $site))}]
set chan_width [expr {($chan_sites + 8) * $site}]
set chan_height [expr {($chan_rows + 2) * $row}]

# top die
# The top core ends on a multiple of 2.16 um above the partitions, a whole number of rows and M4 tracks.
set core_top [expr {2.16 * ceil(($strip + $chan_height) / 2.16)}]
set die_height [expr {$core_top + $row}]
set spine_width [expr {0.048 * ceil($spine_area / ($die_height - 2 * $row) / 0.048)}]
set die_width [expr {2 * $margin + 4 * $chan_width + 2 * $channel + $spine_width}]

puts [format "crb_chan: %d cells, %.0f um2 of cells, %.0f um2 of SRAMs, core of %.0f um2 at %.0f%%" \
  $chan_cells $chan_logic $chan_macros $chan_area [expr {100 * $chan_utilization}]]
puts [format "crb_top: %d cells, %.0f um2 of cells, %.0f um2 of SRAMs, spine of %.0f um2 at %.0f%%" \
  $top_cells $top_logic $top_macros $spine_area [expr {100 * $spine_utilization}]]
puts [format "partition: %d sites by %d rows, die %.3f by %.3f um, utilization %.1f%%" \
  $chan_sites $chan_rows $chan_width $chan_height \
  [expr {100 * ($chan_logic + $chan_macros) / ($chan_sites * $site * $chan_rows * $row)}]]
puts [format "spine: %.3f um wide, utilization %.1f%%" $spine_width \
  [expr {100 * ($top_logic + $top_macros) / ($spine_width * ($die_height - 2 * $row))}]]
puts [format "top die: %.3f by %.3f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]
puts "CHAN_CORE_SITES = $chan_sites"
puts "CHAN_CORE_ROWS = $chan_rows"
puts [format "TOP_SPINE_WIDTH = %.3f" $spine_width]
