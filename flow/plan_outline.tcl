# usage: tclsh flow/plan_outline.tcl CHAN_SYNTH_STAT TOP_SYNTH_STAT PLATFORM_DIR ?CHAN_PLACE_LOG TOP_PLACE_LOG ?DIE_WIDTH DIE_HEIGHT??
#        with SPINE_FINAL_AREA=UM2 in the environment and a locked die: the spine sized from a final database

# utilization, shared with checks/utilization.tcl and flow/check_floorplan.tcl
# Utilization is the area of every placed cell other than fillers and decaps, the taps included, and of the
# SRAMs, over the level's own area. Fillers and decaps only take up the space that the rest leaves. The
# partition's own area is its core. The top's is the spine, the full-height column between the inner
# partitions, and its cells are those that stand in it. The port buffer strip, the plain channels and the
# margins belong to the row of partitions: their size follows from the partitions and the channel rule, and
# in the first routed top they held only taps (402 um2 of 19,169).
proc counts_as_cell {master_type} {
  return [expr {$master_type ne "CORE_SPACER"}]
}

proc own_area {spine_width core_height} {
  return [expr {$spine_width * $core_height}]
}

proc in_spine {x spine_x0 spine_x1} {
  return [expr {$x >= $spine_x0 && $x < $spine_x1}]
}

if {![info exists ::argv0] || [file normalize [info script]] ne [file normalize $::argv0]} {
  return
}

lassign $argv chan_stat top_stat platform chan_place_log top_place_log die_width die_height

set site 0.054
set row 0.27
set chan_utilization 0.54
set top_utilization 0.52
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

# taps
# A synthesized netlist has no taps yet. They take one tap width in every tap distance of each row
# (flow/common/tapcell.tcl), so they are added as that share of the area.
set file [open flow/common/tapcell.tcl]
set tapcell [read $file]
close $file
if {![regexp -- {-distance ([0-9.]+)} $tapcell -> tap_distance]} {
  error "no tap distance in flow/common/tapcell.tcl"
}
set tap_share [expr {[lindex [dict get $sizes TAPCELL_ASAP7_75t_R] 0] / $tap_distance}]

# placed areas
# The flow's design area counts the same cells as utilization does, the taps included. The clock trees,
# hold buffers and later repair add to the placed cells, by what release 1.0 measured (run closure_6): the
# partition's cells grew from 8,056 um2 placed to 8,571 um2 final, and the top's own cells from 7,703 um2
# placed, strips and channels included, to 8,108 um2 in the final spine.
set chan_growth 1.064
set top_growth 1.053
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
  set tap_share 0.0
  set file [open flow/crb_chan/config.mk]
  set config [read $file]
  close $file
  regexp {CHAN_CORE_SITES = ([0-9]+)} $config -> chan_sites_placed
  regexp {CHAN_CORE_ROWS = ([0-9]+)} $config -> chan_rows_placed
  set chan_footprint [expr {($chan_sites_placed + 8) * $site * ($chan_rows_placed + 2) * $row}]
  set chan_logic [expr {$chan_growth * ([placed_area $chan_place_log] - $chan_macros)}]
  set top_logic [expr {$top_growth * ([placed_area $top_place_log] - 4 * $chan_footprint - $top_macros)}]
}
set chan_area [expr {($chan_logic + $chan_macros) / ($chan_utilization - $tap_share)}]
set top_area [expr {($top_logic + $top_macros) / ($top_utilization - $tap_share)}]

# partition width for a given die height
# The partitions are as tall as the die less the strip below them and one row above.
proc chan_core_height {height} {
  global strip row
  return [expr {$height - $strip - 3 * $row}]
}
proc chan_die_width {height} {
  global chan_area site
  return [expr {$chan_area / [chan_core_height $height] + 8 * $site}]
}

# die height
# The die is 2.5 times as wide as it is tall, and the spine holds the top's cells at its utilization. The
# spine grows faster with the height than the partitions shrink, so bisection finds the height. A locked die
# is kept as given.
proc excess_area {height} {
  global aspect row top_area margin channel
  set spine [expr {$aspect * $height - 2 * $margin - 4 * [chan_die_width $height] - 2 * $channel}]
  return [expr {[own_area $spine [expr {$height - 2 * $row}]] - $top_area}]
}
if {$die_height eq ""} {
  set low 100.0
  set high 1000.0
  while {$high - $low > 0.001} {
    set middle [expr {($low + $high) / 2}]
    if {[excess_area $middle] > 0} {
      set high $middle
    } else {
      set low $middle
    }
  }
  set height $high
} else {
  set height $die_height
}

# partition rows and sites
# The core top of a partition is a whole number of M4 tracks (rows + 1 a multiple of 8), so that an SRAM
# flush with it has its pins on track.
set chan_rows [expr {8 * round([chan_core_height $height] / $row / 8.0) - 1}]
set chan_sites [expr {int(ceil($chan_area / ($chan_rows * $row) / $site))}]
set chan_width [expr {($chan_sites + 8) * $site}]
set chan_height [expr {($chan_rows + 2) * $row}]

# top die
# The top core ends on a multiple of 2.16 um above the partitions, a whole number of rows and M4 tracks. The
# spine takes the width that the own area needs, or what a locked die leaves, on whole M5 tracks.
set core_top [expr {2.16 * ceil(($strip + $chan_height) / 2.16)}]
if {$die_height eq ""} {
  set die_height [expr {$core_top + $row}]
}
set core_height [expr {$die_height - 2 * $row}]
set around [expr {2 * $margin + 4 * $chan_width + 2 * $channel}]
if {$die_width eq ""} {
  set spine_width [expr {0.048 * ceil($top_area / $core_height / 0.048)}]
  set die_width [expr {$around + $spine_width}]
} else {
  set spine_width [expr {0.048 * floor(($die_width - $around) / 0.048)}]
}
set core_area [expr {($die_width - 8 * $site) * $core_height}]
set top_own [own_area $spine_width $core_height]

puts [format "crb_chan: %d cells, %.0f um2 of cells, %.0f um2 of SRAMs, core of %.0f um2 at %.0f%%" \
  $chan_cells $chan_logic $chan_macros $chan_area [expr {100 * $chan_utilization}]]
puts [format "crb_top: %d cells, %.0f um2 of cells, %.0f um2 of SRAMs, own area of %.0f um2 at %.0f%%" \
  $top_cells $top_logic $top_macros $top_area [expr {100 * $top_utilization}]]
puts [format "partition: %d sites by %d rows, die %.3f by %.3f um, utilization %.1f%%" \
  $chan_sites $chan_rows $chan_width $chan_height \
  [expr {100 * ($chan_logic + $chan_macros) / ($chan_sites * $site * $chan_rows * $row) + 100 * $tap_share}]]
puts [format "top: spine %.3f um wide, own area %.0f um2 of a core of %.0f um2, utilization %.1f%%" \
  $spine_width $top_own $core_area [expr {100 * ($top_logic + $top_macros) / $top_own + 100 * $tap_share}]]
puts [format "top die: %.3f by %.3f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]
puts "CHAN_CORE_SITES = $chan_sites"
puts "CHAN_CORE_ROWS = $chan_rows"
puts [format "TOP_SPINE_WIDTH = %.3f" $spine_width]

# spine from a final database
# Given the area of the cells and SRAMs in the spine of a final database (SPINE_FINAL_AREA, the figure that
# checks/utilization.tcl prints, taps included) and a locked die, the spine is sized for the top's target from
# that area, the partitions keep the outline in their config.mk, and the two plain channels share what the die
# leaves, on whole M5 tracks and within the channel rule of 10 um.
if {[info exists ::env(SPINE_FINAL_AREA)]} {
  if {$die_height eq "" || $chan_place_log eq ""} {
    error "SPINE_FINAL_AREA needs the placement logs and the locked die"
  }
  set final_spine [expr {0.048 * ceil($::env(SPINE_FINAL_AREA) / $top_utilization / $core_height / 0.048)}]
  set frozen_width [expr {($chan_sites_placed + 8) * $site}]
  set final_channel [expr {0.048 * floor(($die_width - 2 * $margin - 4 * $frozen_width - $final_spine) / 2 / 0.048)}]
  if {$final_channel > 10.0 || $final_channel < $channel} {
    error [format "a spine of %.3f um leaves plain channels of %.3f um, outside %.3f to 10 um" \
      $final_spine $final_channel $channel]
  }
  puts [format "final: spine of %.3f um for %.0f um2 at %.0f%%, plain channels of %.3f um" \
    $final_spine $::env(SPINE_FINAL_AREA) [expr {100 * $top_utilization}] $final_channel]
  puts [format "TOP_SPINE_WIDTH = %.3f" $final_spine]
  puts [format "TOP_CHANNEL_WIDTH = %.3f" $final_channel]
}
