set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

# a setting of the level's config.mk or of a file that it includes from the project
proc setting {name} {
  set files [list $::env(FLOW_CONFIG)]
  set text ""
  while {[llength $files]} {
    set files [lassign $files path]
    set file [open $path]
    set content [read $file]
    close $file
    append text $content "\n"
    foreach {-> included} [regexp -all -inline -line {^include \$\(PROJECT_HOME\)/(\S+)} $content] {
      lappend files $included
    }
  }
  if {![regexp -line "^export $name *= *(.*)\$" $text -> value]} {
    fail "$::env(FLOW_CONFIG) sets no $name"
    return 0
  }
  return [string trim $value]
}

proc box_um {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc on_grid {value origin pitch} {
  set steps [expr {($value - $origin) / $pitch}]
  return [expr {abs($steps - round($steps)) < 1e-6}]
}

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]

# outline: the planned partition of about 81 by 171 um
set width [expr {$die_x1 - $die_x0}]
set height [expr {$die_y1 - $die_y0}]
puts [format "outline %.2f by %.2f um" $width $height]
if {abs($width - 81.0) > 1.0 || abs($height - 171.0) > 1.0} {
  fail [format "outline %.2f by %.2f um is off the planned 81 by 171 um" $width $height]
}

# utilization of the core by cells, taps and macros: the planned 54%, within 6 points
set area 0.0
foreach inst [$block getInsts] {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
}
set utilization [expr {100.0 * $area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
puts [format "utilization %.1f%%" $utilization]
if {abs($utilization - 54.0) > 6.0} {
  fail [format "utilization %.1f%% is off the planned 54%%" $utilization]
}

# macros
# Upright, on the site grid with their M4 pins on track, inside the core, flush with a core edge or 14 um
# clear of it, and facing another macro's pins across a channel.
set site [expr {[[lindex [$block getRows] 0] getSpacing] / double($dbu)}]
set m4 [$block findTrackGrid [$tech findLayer M4]]
lassign [lmap y [lrange [$m4 getGridY] 0 1] {expr {$y / double($dbu)}}] m4_origin m4_next
set m4_pitch [expr {$m4_next - $m4_origin}]
set faces {}
foreach macro $macros {
  set name [$macro getName]
  set box [box_um [$macro getBBox]]
  lassign $box x0 y0 x1 y1
  if {[$macro getOrient] ni {R0 MY}} {
    fail "$name is [$macro getOrient], not upright (R0 or MY)"
  }
  if {![on_grid $x0 $core_x0 $site]} {
    fail "$name at x $x0 is off the site grid"
  }
  set pins_west 0
  set pins_east 0
  set off_track 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
    if {![on_grid [expr {($py0 + $py1) / 2}] $m4_origin $m4_pitch]} {
      incr off_track
    }
    if {$px0 - $x0 < $x1 - $px1} {
      incr pins_west
    } else {
      incr pins_east
    }
  }
  if {$off_track} {
    fail "$name has $off_track signal pins off the M4 tracks"
  }
  if {$pins_west && $pins_east} {
    fail "$name has pins on both sides"
  }
  set side [expr {$pins_west ? "west" : "east"}]
  dict set faces $macro [list $side $box]
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    fail "$name leaves the core"
  }
  foreach {gap edge} [list [expr {$x0 - $core_x0}] west [expr {$core_x1 - $x1}] east \
                           [expr {$y0 - $core_y0}] south [expr {$core_y1 - $y1}] north] {
    if {$gap > 1e-6 && $gap < 14.0} {
      fail [format "%s stands %.2f um from the %s core edge, neither flush nor 14 um clear" $name $gap $edge]
    }
    if {$gap < 1e-6 && $edge eq $side} {
      fail "$name turns its pins to the $edge core edge"
    }
  }
}
dict for {macro face} $faces {
  lassign $face side box
  lassign $box x0 y0 x1 y1
  set partner ""
  dict for {other other_face} $faces {
    lassign $other_face other_side other_box
    lassign $other_box ox0 oy0 ox1 oy1
    if {$other eq $macro || $other_side eq $side || $oy0 >= $y1 || $y0 >= $oy1} {
      continue
    }
    if {($side eq "east" && $ox0 >= $x1 && $ox0 - $x1 < 30.0) || ($side eq "west" && $ox1 <= $x0 && $x0 - $ox1 < 30.0)} {
      set partner $other
    }
  }
  if {$partner eq ""} {
    fail "[$macro getName] faces no other SRAM's pins across a channel"
  }
}

# keep-outs: no cell within the row halo of a macro
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
set keepouts [lmap macro $macros {
  lassign [box_um [$macro getBBox]] x0 y0 x1 y1
  list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]
}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [box_um [$inst getBBox]]
  foreach keepout $keepouts {
    if {[overlap $box $keepout]} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies in a macro keep-out"
      }
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells in macro keep-outs"
}

# pins
# Channel ports on the south edge in the order cmd, rd, wr, bw. Link, clock, reset, scan and part_id on the
# inner (east) edge, relay ports on the outer (west) edge at the height and layer of their inner twins.
# No pin above M6, on a supply strap, or over a macro.
proc edge_of {box} {
  global die_x0 die_y0 die_x1 die_y1
  lassign $box x0 y0 x1 y1
  if {abs($y0 - $die_y0) < 1e-6} {return south}
  if {abs($y1 - $die_y1) < 1e-6} {return north}
  if {abs($x0 - $die_x0) < 1e-6} {return west}
  if {abs($x1 - $die_x1) < 1e-6} {return east}
  return inside
}
set top_layer [[$tech findLayer M6] getRoutingLevel]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        if {[[$wire getTechLayer] getRoutingLevel] > $top_layer} {
          fail "[$net getName] has a wire on [[$wire getTechLayer] getName]"
        }
        lappend straps [list [[$wire getTechLayer] getName] [box_um $wire]]
      }
    }
  }
}
set pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [$shape getTechLayer]
      set box [box_um $shape]
      if {[$layer getRoutingLevel] > $top_layer} {
        fail "$name is on [$layer getName], above M6"
      }
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne "M6"} {
          fail "supply pin $name has a shape on [$layer getName], not M6"
        }
        continue
      }
      dict set pins $name [list [$layer getName] $box [edge_of $box]]
      foreach strap $straps {
        if {[lindex $strap 0] eq [$layer getName] && [overlap $box [lindex $strap 1]]} {
          fail "$name touches a supply strap on [$layer getName]"
          break
        }
      }
      foreach macro $macros {
        if {[overlap $box [box_um [$macro getBBox]]]} {
          fail "$name lies over [$macro getName]"
        }
      }
    }
  }
}
foreach net {VDD VSS} {
  if {![llength [[$block findNet $net] getBTerms]]} {
    fail "$net has no block pin"
  }
}
set order {}
dict for {name pin} $pins {
  lassign $pin layer box edge
  switch -glob $name {
    ch_* {set expected south}
    nbr_* {set expected west}
    default {set expected east}
  }
  if {$edge ne $expected} {
    fail "$name is on the $edge edge, not the $expected"
  }
  if {[regexp {^ch_(cmd|rd|wr|bw)_} $name -> group]} {
    dict lappend order $group [lindex $box 0]
  }
  if {[regexp {^(up|dn)_} $name] && [dict exists $pins nbr_$name]} {
    lassign [dict get $pins nbr_$name] twin_layer twin_box
    if {$twin_layer ne $layer || abs([lindex $twin_box 1] - [lindex $box 1]) > 1e-6} {
      fail "nbr_$name is not level with $name on $layer"
    }
  }
}
set previous ""
foreach group {cmd rd wr bw} {
  if {![dict exists $order $group]} {
    fail "no ch_${group}_* pins"
    continue
  }
  set xs [lsort -real [dict get $order $group]]
  if {$previous ne "" && [lindex $xs 0] < $previous} {
    fail "ch_${group}_* pins are not east of the ones before them"
  }
  set previous [lindex $xs end]
}

# routing layers
foreach {name limit} {MAX_ROUTING_LAYER M6 MIN_ROUTING_LAYER M1} {
  set layer [$tech findLayer [setting $name]]
  if {$layer eq "NULL" || [$layer getRoutingLevel] > [[$tech findLayer M6] getRoutingLevel]} {
    fail "$name is [setting $name], beyond M1 to M6"
  }
}

# scan
# Each chain runs from scan_in[i] to scan_out[i] through SI and QN, across buffers and inverters, and every
# register of the block is on one of at most 2,000 flops.
proc next_on_chain {net} {
  set found {}
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue net parity]
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*\]} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $parity]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $cell] && $pin eq "SI"} {
        lappend found [list flop $inst $parity]
      } elseif {[regexp {^(BUF|INV|HB)} $cell] && $pin eq "A" && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend queue [[$inst findITerm Y] getNet] [expr {$parity ^ [string match INV* $cell]}]
      }
    }
  }
  return $found
}

set limit [setting SCAN_CHAIN_LIMIT]
if {$limit > 2000} {
  fail "SCAN_CHAIN_LIMIT is $limit, over 2,000"
}
set chained {}
set chains [lsort -dictionary [lmap bterm [$block getBTerms] {expr {[string match {scan_in\[*\]} [$bterm getName]] ? [$bterm getName] : [continue]}}]]
foreach port $chains {
  regexp {\[([0-9]+)\]} $port -> index
  set net [[$block findBTerm $port] getNet]
  set length 0
  set inversions 0
  set end ""
  while {$end eq ""} {
    set targets [next_on_chain $net]
    if {[llength $targets] != 1} {
      fail "$port: chain breaks or forks after $length flops ([llength $targets] successors: [lmap t $targets {expr {[lindex $t 0] eq "flop" ? [[lindex $t 1] getName] : [lindex $t 1]}}])"
      break
    }
    lassign [lindex $targets 0] kind target parity
    set inversions [expr {$inversions + $parity}]
    if {$kind eq "port"} {
      set end $target
      break
    }
    if {[dict exists $chained $target]} {
      fail "$port: [$target getName] is on a chain twice"
      break
    }
    dict set chained $target $port
    incr length
    incr inversions
    set net [[$target findITerm QN] getNet]
  }
  if {$end ne "" && $end ne "scan_out\[$index\]"} {
    fail "$port ends at $end"
  }
  if {$length > $limit} {
    fail "$port has $length flops, over $limit"
  }
  puts "$port: $length flops, [expr {$inversions % 2 ? "inverting" : "not inverting"}], to $end"
}
set enabled {}
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      lappend queue [[$inst findITerm Y] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      dict set enabled $inst 1
    }
  }
}
set registers 0
set unchained 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|ICG)} [[$inst getMaster] getName]] && ![dict exists $enabled $inst]} {
    fail "[$inst getName]/SE is not on scan_en"
  }
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  incr registers
  if {![dict exists $chained $inst]} {
    incr unchained
    if {$unchained <= 10} {
      fail "[$inst getName] ([$master getName]) is on no chain"
    }
  }
}
if {$unchained > 10} {
  fail "[expr {$unchained - 10}] more registers on no chain"
}
puts "[dict size $chained] of $registers registers on [llength $chains] chains"

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: clean"
