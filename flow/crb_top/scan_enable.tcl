# scan enable tree
# scan_en reaches every scan flop, every clock gate and the four partitions, and placement's repair strings
# it through chains of buffers that took 900 ps at SS. Those buffers come out here, and the net is built
# again as a tree. Its pins are halved along the longer side of their box into clusters of at most 20
# within 20 um, each under a BUFx4, and the buffers are then gathered six at a time under a BUFx12f up to
# one more beside the pin. The partitions' pins are fed apart from the tree.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set vt [lindex $::env(ASAP7_USE_VT) 0]
set suffix [dict get {LVT L RVT R SLVT SL} $vt]

proc is_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

# clusters of {x y iterm}, halved at the median of the longer side until each is small enough
proc clusters {points limit span} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $limit && $width + $height <= $span} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 $half-1] $limit $span] [clusters [lrange $sorted $half end] $limit $span]]
}

# a buffer at the centre of a cluster, driving its pins, and its input as a point of the next level
proc drive {cluster master name} {
  set block [ord::get_db_block]
  set x [expr {round([tcl::mathop::+ {*}[lmap point $cluster {lindex $point 0}]] / double([llength $cluster]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $cluster {lindex $point 1}]] / double([llength $cluster]))}]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  [$inst findITerm Y] connect $net
  foreach point $cluster {
    [lindex $point 2] connect $net
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [list $x $y [$inst findITerm A]]
}

# pins behind the placer's buffers
set port_net [[$block findBTerm scan_en] getNet]
set pins {}
set buffers {}
set queue [list $port_net]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend buffers $inst
      lappend queue [[$inst findITerm Y] getNet]
    } else {
      lappend pins $iterm
    }
  }
}
foreach iterm $pins {
  $iterm disconnect
}
foreach inst $buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
utl::info FLW 251 "scan_en reaches [llength $pins] pins through [llength $buffers] placement buffers, which are removed"

# partition pins
# A partition spreads scan_en inside itself after its pin, so each pin is fed straight from the top's pin
# by a chain of its own, a BUFx12f beside each of the two pins and one every 120 um between them.
set port_box [[$block findBTerm scan_en] getBBox]
set core [$block getCoreArea]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [expr {max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin])}]
set driver_master [$db findMaster BUFx12f_ASAP7_75t_$suffix]
set step [expr {120 * $dbu}]
set register_points {}
foreach iterm $pins {
  lassign [$iterm getAvgXY] -> x y
  set inst_name [[$iterm getInst] getName]
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend register_points [list $x $y $iterm]
    continue
  }
  set length [expr {abs($x - $root_x) + abs($y - $root_y)}]
  set stages [expr {max(1, int(ceil($length / double($step))))}]
  set point [list $x $y $iterm]
  for {set stage $stages} {$stage >= 0} {incr stage -1} {
    set along [expr {$stage * $length / double($stages)}]
    set stage_x [expr {$root_x + ($x > $root_x ? 1 : -1) * min($along, abs($x - $root_x))}]
    set stage_y [expr {$root_y + ($y > $root_y ? 1 : -1) * max(0, $along - abs($x - $root_x))}]
    set point [drive [list $point] $driver_master scan_enable_${inst_name}_$stage]
    [[lindex $point 2] getInst] setLocation [expr {round($stage_x)}] [expr {round($stage_y)}]
    lset point 0 [expr {round($stage_x)}]
    lset point 1 [expr {round($stage_y)}]
  }
  [lindex $point 2] connect $port_net
}

# leaves, then levels of six
set level 1
set count 0
set leaf_master [$db findMaster BUFx4_ASAP7_75t_$suffix]
set points [lmap cluster [clusters $register_points 20 [expr {20 * $dbu}]] {
  drive $cluster $leaf_master scan_enable_${level}_[incr count]
}]
utl::info FLW 252 "scan_en tree: [llength $points] leaf buffers"
while {[llength $points] > 6} {
  incr level
  set count 0
  set points [lmap cluster [clusters $points 6 [expr {1e9}]] {
    drive $cluster $driver_master scan_enable_${level}_[incr count]
  }]
  utl::info FLW 253 "scan_en tree: [llength $points] buffers at level $level"
}

# root beside the pin
lassign [drive $points $driver_master scan_enable_root] -> -> root_input
$root_input connect $port_net
[$root_input getInst] setLocation $root_x $root_y

# The upper levels span the die, and repair adds repeaters where their wires break the slew limit.
estimate_parasitics -placement
repair_design
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
