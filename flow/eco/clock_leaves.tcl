# Clock leaves split for slew, in the ECO's session (eco.tcl), after its incremental global route has started.
#
# A register clock pin over the clock slew limit at TT, where the other pins of its leaf pass, stands far from
# the leaf's driver along the leaf's wires, and neither a Vt twin nor a stronger driver takes that wire's delay
# off it. Its leaf is split instead: a copy of the driver, a clock gate with the same clock, enable and test
# enable or a buffer on the same input net, takes the sinks of the leaf that lie nearer to the centroid of the
# listed pins than to the driver, and stands at their centroid. If that would take every sink, it takes the
# half of them farthest from the driver. The ECO's legalizer then places the copy, and its route takes the
# nets whose pins changed, so a split leaf is routed anew. A copy has the function of its original, so the
# netlist keeps its logic.
#
# list_file is written by clock_slew.tcl: one Tcl list a line, of an instance, its clock pin and its slew.
# Returns the number of leaves split.
proc split_clock_leaves {list_file} {
  set block [ord::get_db_block]
  if {![file exists $list_file]} {
    utl::error FLW 432 "no list of clock pins over the slew target, $list_file"
  }
  set stream [open $list_file]
  set lines [split [read -nonewline $stream] \n]
  close $stream

  # listed pins by leaf net
  set leaves [dict create]
  foreach line $lines {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 3} {
      utl::error FLW 433 "$list_file: cannot read the line '$line'"
    }
    lassign $line inst_name pin_name slew
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
      utl::error FLW 434 "$list_file names $inst_name/$pin_name, which the database does not connect"
    }
    dict lappend leaves [$net getName] $iterm
  }

  set split 0
  dict for {net_name listed} $leaves {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::warn FLW 435 "clock net $net_name has no driver and is not split"
      continue
    }
    set driver_inst [$driver getInst]
    set master [$driver_inst getMaster]
    if {![regexp {^(ICG|BUF)} [$master getName]]} {
      utl::warn FLW 435 "clock net $net_name is driven by [$master getName], neither a clock gate nor a buffer, and is not split"
      continue
    }
    lassign [$driver getAvgXY] -> driver_x driver_y
    set far_x 0
    set far_y 0
    foreach iterm $listed {
      lassign [$iterm getAvgXY] -> x y
      incr far_x $x
      incr far_y $y
    }
    set far_x [expr {$far_x / [llength $listed]}]
    set far_y [expr {$far_y / [llength $listed]}]

    # sinks nearer the listed pins than the driver, the listed ones always
    set sinks {}
    set group {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] -> x y
      set to_driver [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      lappend sinks [list $to_driver $iterm]
      if {$iterm in $listed || abs($x - $far_x) + abs($y - $far_y) < $to_driver} {
        lappend group $iterm
      }
    }
    if {[llength $sinks] < 2} {
      utl::warn FLW 435 "clock net $net_name has [llength $sinks] sink and is not split"
      continue
    }
    if {[llength $group] == [llength $sinks]} {
      set ranked [lsort -integer -decreasing -index 0 $sinks]
      set group [lmap entry [lrange $ranked 0 [expr {[llength $ranked] / 2 - 1}]] {lindex $entry 1}]
    }

    # the copy of the driver, on the driver's inputs
    set index 1
    while {[$block findInst [set name "clock_leaf_split_$index"]] ne "NULL" || [$block findNet ${name}_clk] ne "NULL"} {
      incr index
    }
    set copy [odb::dbInst_create $block $master $name]
    set copy_net [odb::dbNet_create $block ${name}_clk]
    $copy_net setSigType CLOCK
    foreach iterm [$driver_inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm $pin] connect [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        [$copy findITerm $pin] connect $copy_net
      }
    }
    set x 0
    set y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] -> pin_x pin_y
      incr x $pin_x
      incr y $pin_y
      $iterm disconnect
      $iterm connect $copy_net
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set dbu [$block getDbUnitsPerMicron]
    utl::info FLW 436 [format "clock leaf %s of %s (%s): %d of its %d sinks, %d of them over the target, to %s at %.1f %.1f um, %.1f um from the driver" \
      $net_name [$driver_inst getName] [$master getName] [llength $group] [llength $sinks] [llength $listed] $name \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]]
    incr split
  }
  utl::info FLW 437 "$split clock leaves split for slew"
  return $split
}
