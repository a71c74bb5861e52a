set label "check-bumps"
source [file join [file dirname [info script]] load.tcl]
set sources_path $::env(BUMP_SOURCES)
if {![file exists $sources_path]} {
  give_up "missing $sources_path"
}
set block [load_layout $::env(CHECK_ODB)]
set dbu [$block getDbUnitsPerMicron]

# supply sources
# The file is read in the layout that crb_top/bump_sources.py writes, and any other line stops the check.
set sources [dict create]
set net ""
set number 0
set point {\["(\w+)", (-?[0-9.]+), (-?[0-9.]+)\]}
set file [open $sources_path]
foreach line [split [read $file] "\n"] {
  incr number
  if {$line eq "" || [string index $line 0] eq "#" || $line eq {[power]}} {
    continue
  }
  if {$net eq "" && [regexp {^sources\.(\w+) = \[$} $line -> net]} {
    if {[dict exists $sources $net]} {
      give_up "$sources_path lists the sources of $net twice"
    }
    dict set sources $net {}
  } elseif {$net ne "" && $line eq "\]"} {
    set net ""
  } elseif {$net ne "" && [regexp "^  $point\(, $point\)*,\$" $line]} {
    foreach {-> layer x y} [regexp -all -inline $point $line] {
      dict lappend sources $net [list $layer [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    }
  } else {
    give_up "line $number of $sources_path is not read: [string range $line 0 59]"
  }
}
close $file
if {$net ne ""} {
  give_up "the sources of $net in $sources_path are not closed"
}
if {[lsort [dict keys $sources]] ne {VDD VSS}} {
  give_up "$sources_path lists sources of [dict keys $sources], not of VDD and VSS"
}

# straps of each net
# The chip's M8 straps are as wide as its M9 straps, which tells them from the narrower M8 that the grid
# draws along the south edge.
set m9 [dict create]
set m8 [dict create]
foreach name {VDD VSS} {
  set layers [dict create]
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict lappend layers [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {![dict exists $layers M9] || ![dict exists $layers M8]} {
    give_up "$name has no M8 or no M9 straps in [$block getName]"
  }
  dict set m9 $name [dict get $layers M9]
  dict set m8 $name {}
  set strap_width [lindex [lsort -integer [lmap box [dict get $layers M9] {expr {[lindex $box 2] - [lindex $box 0]}}]] 0]
  foreach box [dict get $layers M8] {
    if {[lindex $box 3] - [lindex $box 1] == $strap_width} {
      dict lappend m8 $name $box
    }
  }
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# landings
# A landing is the crossing of an M9 strap with an M8 strap of its net. Each source on an M9 strap belongs to
# the nearest landing on that strap, and every landing must have one at least.
set failures {}
set summary {}
foreach name {VSS VDD} {
  set fed [dict create]
  set off_metal {}
  foreach source [dict get $sources $name] {
    lassign $source layer x y
    set strap ""
    if {$layer eq "M9"} {
      foreach box [dict get $m9 $name] {
        if {[inside $x $y $box]} {
          set strap $box
          break
        }
      }
    }
    if {$strap eq ""} {
      lappend off_metal "$layer [um $x] [um $y]"
      continue
    }
    set nearest ""
    foreach row [dict get $m8 $name] {
      lassign $row row_x0 row_y0 row_x1 row_y1
      if {$row_x0 <= [lindex $strap 0] && $row_x1 >= [lindex $strap 2]} {
        set distance [expr {abs(2 * $y - $row_y0 - $row_y1)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set landing [list $strap $row]
        }
      }
    }
    if {$nearest ne ""} {
      dict incr fed $landing
    }
  }
  set landings 0
  set unfed {}
  foreach strap [dict get $m9 $name] {
    foreach row [dict get $m8 $name] {
      if {[lindex $row 0] <= [lindex $strap 0] && [lindex $row 2] >= [lindex $strap 2]} {
        incr landings
        if {![dict exists $fed [list $strap $row]]} {
          lappend unfed "[um [expr {([lindex $strap 0] + [lindex $strap 2]) / 2}]] [um [expr {([lindex $row 1] + [lindex $row 3]) / 2}]]"
        }
      }
    }
  }
  set count [llength [dict get $sources $name]]
  puts "$name: $count sources, [llength [dict get $m9 $name]] M9 straps, [llength [dict get $m8 $name]] M8 straps,\
    $landings landings"
  foreach point [lrange $off_metal 0 4] {
    puts "  source on no M9 of $name: $point"
  }
  foreach point [lrange [lsort -dictionary $unfed] 0 4] {
    puts "  landing of $name without sources: $point"
  }
  if {[llength $off_metal]} {
    lappend failures "[llength $off_metal] of $count $name sources on no M9 of $name"
  }
  if {[llength $unfed] || !$landings} {
    lappend failures "[llength $unfed] of $landings $name landings without sources"
  }
  lappend summary "$count $name sources"
}

# north row
# The square of M9 that a source stands for, one strap width long, must lie inside the core.
set core [$block getCoreArea]
set half [expr {$strap_width / 2}]
set outside {}
set north [$core yMin]
foreach name {VSS VDD} {
  foreach source [dict get $sources $name] {
    lassign $source layer x y
    set north [expr {max($north, $y + $half)}]
    if {$x - $half < [$core xMin] || $x + $half > [$core xMax] || $y - $half < [$core yMin] || $y + $half > [$core yMax]} {
      lappend outside "$name [um $x] [um $y]"
    }
  }
}
puts "north row: source squares up to [um $north] um, core top [um [$core yMax]] um"
foreach point [lrange $outside 0 4] {
  puts "  source outside the core: $point"
}
if {[llength $outside]} {
  lappend failures "[llength $outside] sources outside the core"
}

set figures "[join $summary {, }] against [file tail $sources_path], [$block getName] [um [[$block getDieArea] dx]] by\
  [um [[$block getDieArea] dy]] um"
if {[llength $failures]} {
  puts "$label: FAIL, [join $failures {, }], $figures"
  exit 1
}
puts "$label: PASS, $figures"
