source [file join [file dirname [info script]] load.tcl]
set reports $::env(ECO_REPORTS)
file mkdir $reports

# frozen layout on the parasitics that figures.tcl extracted with the updated rules
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_0_start.spef
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# routed layout as the ECO starts
# The filler masters of the frozen layout, in every flavour that the database holds: once a cell has taken
# its SLVT twin, the filler placer wants fillers of that implant too (DPL-0050).
set fill_masters {}
foreach base [lsort -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isFiller] ? [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}] : [continue]}
}]] {
  foreach flavour {L R SL} {
    if {[$db findMaster ${base}_ASAP7_75t_$flavour] ne "NULL"} {
      lappend fill_masters ${base}_ASAP7_75t_$flavour
    }
  }
}
# A cell keeps its state when it keeps its place, orientation and footprint: a Vt twin, which differs only
# in the flavour at the end of its name, has the same footprint and pins, so neither it nor its nets move.
proc footprint {master} {
  return [regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {}]
}
proc cell_state {inst} {
  return [list [footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient]]
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [cell_state $inst]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] [net_pins $net]
}


# swap of the withdrawn cells
# Every banned cell first goes to its LVT twin, which shares its footprint. With the timing brought up to
# date, each of them that keeps at least ECO_RVT_SLACK of setup slack at SS goes on to its RVT twin, and
# each left with negative slack to the smallest allowed SLVT cell of the same function, which may be wider
# and move. Swaps to RVT that the timing then shows with negative slack go back to LVT. Three timing
# updates serve any number of banned cells.
set banned [banned_instances]
utl::info FLW 404 "[llength $banned] instances of withdrawn cells"
proc swap_cell {cell master} {
  set inst [sta::sta_to_db_inst $cell]
  set target [[ord::get_db] findMaster $master]
  if {$target eq "NULL" || ![$inst swapMaster $target]} {
    utl::error FLW 405 "no swap of [$inst getName] to $master"
  }
}

proc setup_slack {cell} {
  set slack 1e30
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  return $slack
}

set swapped {}
foreach master [lsort -unique [lmap inst $banned {[$inst getMaster] getName}]] {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    swap_cell $cell [regsub {_SL$} $master _L]
    lappend swapped [list $cell $master]
  }
}
if {[llength $swapped] != [llength $banned]} {
  utl::error FLW 408 "timing finds [llength $swapped] of the [llength $banned] instances of withdrawn cells"
}

set faster_cells [dict create]
set slow_twins {}
set choices [dict create]
foreach entry [lmap entry $swapped {list {*}$entry [setup_slack [lindex $entry 0]]}] {
  lassign $entry cell master slack
  set choice [regsub {_SL$} $master _L]
  if {$slack >= $::env(ECO_RVT_SLACK)} {
    set choice [regsub {_SL$} $master _R]
    lappend slow_twins [list $cell $master]
  } elseif {$slack < 0} {
    if {![dict exists $faster_cells $master]} {
      set lib_cell [lindex [get_lib_cells */$master] 0]
      sta::make_equiv_cells [get_property $lib_cell library]
      set faster {}
      foreach equivalent [sta::find_equiv_cells $lib_cell] {
        set name [get_name $equivalent]
        if {[string match *_SL $name] && ![dict exists $withdrawn $name]} {
          lappend faster [list [get_property $equivalent area] $name]
        }
      }
      dict set faster_cells $master [lindex [lsort -real -index 0 $faster] 0 1]
    }
    if {[dict get $faster_cells $master] ne ""} {
      set choice [dict get $faster_cells $master]
    }
  }
  if {$choice ne [regsub {_SL$} $master _L]} {
    swap_cell $cell $choice
  }
  dict incr choices $choice
}
foreach entry $slow_twins {
  lassign $entry cell master
  if {[setup_slack $cell] < 0} {
    swap_cell $cell [regsub {_SL$} $master _L]
    dict incr choices [regsub {_SL$} $master _R] -1
    dict incr choices [regsub {_SL$} $master _L]
  }
}
# After thousands of swaps the incremental timing reported a worst slack 3.3 ns below that of a fresh
# session on the same database, so every delay is computed again.
sta::delays_invalid
dict for {master count} $choices {
  if {$count} {
    utl::info FLW 406 "$count cells to $master"
  }
}
report_figures swapped

if {$::env(ECO_STOP) eq "swap"} {
  write_db $results/6_0_swapped.odb
  exit
}

# Vt twins on the routed layout, ahead of any new cell: cells of the paths under ECO_SETUP_MARGIN at SS take
# their SLVT twin, drivers of nets over ECO_MAX_SLEW and clock leaf drivers over ECO_MAX_CLOCK_SLEW at SS
# theirs, and LVT cells on hold misses at FF their RVT twin. None of them moves or needs new routing, and
# none takes a withdrawn cell.
source [file join [file dirname [info script]] .. common vt_twins.tcl]
set ::twin_guard(hold) $::env(ECO_HOLD_GUARD)
set ::twin_guard(setup) $::env(ECO_SETUP_GUARD)
set twins_setup [vt_setup $::env(ECO_SETUP_MARGIN) $::env(ECO_ROUNDS) $::env(ECO_SLVT_SHARE)]
set twins_slew [vt_slew $::env(ECO_MAX_SLEW)]
set twins_clock [vt_clock_slew $::env(ECO_MAX_CLOCK_SLEW)]
set twins_hold [vt_hold $::env(ECO_ROUNDS)]
utl::info FLW 409 [format "Vt twins: %d to SLVT for setup, %d for slew, %d clock drivers to SLVT, %d to RVT for hold, SLVT %.2f%%" \
  $twins_setup $twins_slew $twins_clock $twins_hold [slvt_share]]
sta::delays_invalid
report_figures twins

# cells for repair: the frozen flow's list and flavours, and the hold buffers that its repair allows
# The SLVT cells that reading the database marked are freed again where SLVT is a repair flavour, the
# withdrawn ones never.
foreach vt {LVT RVT SLVT} {
  set cells [get_lib_cells */*_ASAP7_75t_[dict get {LVT L RVT R SLVT SL} $vt]]
  if {$vt in $::env(ECO_REPAIR_VT)} {
    unset_dont_use [lmap cell $cells {expr {[dict exists $withdrawn [get_name $cell]] ? [continue] : $cell}}]
  } else {
    set_dont_use $cells
  }
}
set_dont_use $::env(ECO_DONT_USE)
foreach vt $::env(ECO_REPAIR_VT) {
  unset_dont_use [get_lib_cells */HB?xp67_ASAP7_75t_[dict get {LVT L RVT R SLVT SL} $vt]]
}

# incremental global route
# It starts only now, because it takes every net of a cell that changes after its start as one to route
# again: started before the swaps, it stripped the wires of 481 nets whose cells had only taken a twin.
# Unchanged nets keep their extracted parasitics, and repair estimates the nets that it changes from the
# global route, which the frozen database still holds. Swaps under loaded parasitics leave the estimator in
# a state that repair refuses (EST-0104), so the estimate and the extracted parasitics are read after them.
remove_fillers
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ECO_SIGNAL_LAYERS) 0.25
global_route -start_incremental

# clock leaves over the clock slew target at TT, which clock_slew.tcl lists in a session of its own, where
# the level's recipe names that list (the top's hold repair and its kit update). The split changes nets, so
# it comes before the estimate and the extracted parasitics, as the swaps do. A split leaf's new net has no
# global route, which the estimate needs (EST-0005), so the incremental route ends once for the split nets
# and starts again.
set split_leaves [expr {[info exists ::env(ECO_CLOCK_SLEW_LIST)] && $::env(ECO_CLOCK_SLEW_LIST) ne ""}]
if {$split_leaves} {
  source [file join [file dirname [info script]] clock_leaves.tcl]
  if {[split_clock_leaves $::env(ECO_CLOCK_SLEW_LIST)] > 0} {
    global_route -end_incremental
    global_route -start_incremental
  }
}

estimate_parasitics -global_routing
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_0_start.spef
}
if {$split_leaves} {
  report_figures split
}

# Repair runs only where the twins left a miss, so that a layout that they close keeps every cell in place
# and every wire. Hold is repaired to ECO_HOLD_MARGIN once the worst hold slack is under ECO_HOLD_TRIGGER,
# which is the margin itself unless set.
set repair_slew [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
set repair_setup [expr {[worst_slack -max] < $::env(ECO_SETUP_MARGIN)}]
set hold_trigger [expr {[info exists ::env(ECO_HOLD_TRIGGER)] ? $::env(ECO_HOLD_TRIGGER) : $::env(ECO_HOLD_MARGIN)}]
set repair_hold [expr {[worst_slack -min] < $hold_trigger}]
utl::info FLW 412 "repair of slew and load: $repair_slew, of setup: $repair_setup, of hold: $repair_hold"
if {$repair_slew} {
  repair_design -slew_margin 10 -cap_margin 10
}
# Buffer removal is skipped: it merges two nets, which the incremental global route cannot follow (GRT-0013 on
# the partition of the repaired RTL).
if {$repair_setup} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 10 -max_iterations 250 -skip_buffer_removal
}
if {$repair_hold} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 30
}
report_figures repaired

# Only new and resized cells move: the rest is locked around the legalizer and placed again after it.
# A site of padding on both sides of each of them keeps a pin access to it that the existing wires of its
# neighbours leave open. Without it the router stopped on a scan flop's SE pin (DRT-1231).
set changed [lmap inst [$block getInsts] {
  set name [$inst getName]
  expr {![dict exists $start_cells $name] || [lindex [dict get $start_cells $name] 0] ne [footprint [$inst getMaster]]
    ? $inst : [continue]}
}]
if {[llength $changed]} {
  set_placement_padding -instances [lmap inst $changed {sta::find_instance [$inst getName]}] -left 1 -right 1
}
set relock {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells $name]
      && [lindex [dict get $start_cells $name] 0] eq [footprint [$inst getMaster]]} {
    $inst setPlacementStatus LOCKED
    lappend relock $inst
  }
}
detailed_placement {*}$::env(ECO_PLACEMENT_ARGS)
foreach inst $relock {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets to route again: those whose pins changed and those of every moved or resized cell
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne [cell_state $inst]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net])} {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 407 "[dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# the detailed route follows in route.tcl, a session without the libraries
write_db $results/5_1_eco.odb
set stream [open $results/5_1_eco_fill.txt w]
puts $stream $fill_masters
close $stream
write_sdc $results/6_1_fill.sdc
file copy -force $results/6_1_fill.sdc $results/5_route.sdc
