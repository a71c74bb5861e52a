# Vt twins on a routed database: a cell takes the twin of another flavour, which has the same footprint and
# pins, so the routing stays as it is. Sourced by the setup closure of the frozen flow (close_setup.tcl) and
# by the kit update's ECO (flow/eco/eco.tcl), each of which sets ::twin_guard(hold) and ::twin_guard(setup) and
# loads the libraries of every flavour and the parasitics of both corners first.
#
# SLVT twins are never taken by flops, clock cells or gates of four or more inputs, because the kit update
# withdraws the x1 SLVT flops and the SLVT complex gates of four or more inputs. For setup they are never taken
# by hold buffers or by a cell within ::twin_guard(hold) of a hold miss at FF.

proc slvt_twin {inst {for_slew 0}} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_[LR]$} $master -> base]} {
    return ""
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TAP|FILL|DECAP|TIE)} $base] || (!$for_slew && [string match HB* $base])} {
    return ""
  }
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return ""
    }
  }
  if {$inputs >= 4} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {!$for_slew && $pin ne "" && [get_property $pin slack_min] < $::twin_guard(hold)} {
        return ""
      }
    }
  }
  # a cell that the loaded Liberty withdraws (the ECO's ::withdrawn) is never taken
  if {[info exists ::withdrawn] && [dict exists $::withdrawn ${base}_ASAP7_75t_SL]} {
    return ""
  }
  set cell [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_SL] 0]
  return [expr {$cell eq "" ? "" : $base}]
}

# instances on the paths, taken before any slack query, which would free the paths
proc path_instances {paths} {
  set insts {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm ne "NULL" && $iterm ne ""} {
        dict set insts [$iterm getInst] 1
      }
    }
  }
  return [dict keys $insts]
}

proc slvt_share {} {
  set all 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isBlock]} {
      continue
    }
    incr all
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $all}]
}

# setup: the cells of the paths under margin at SS take their SLVT twin, round by round, while the share of
# SLVT cells stays under share_limit percent; returns the number of swaps
proc vt_setup {margin rounds share_limit} {
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 5000 -endpoint_path_count 1 -scenes slow]
    if {![llength $paths]} {
      break
    }
    set candidates {}
    foreach inst [path_instances $paths] {
      set base [slvt_twin $inst]
      if {$base ne ""} {
        dict set candidates $inst $base
      }
    }
    if {![dict size $candidates] || [slvt_share] >= $share_limit} {
      break
    }
    dict for {inst base} $candidates {
      replace_cell [$inst getName] [lindex [get_lib_cells */${base}_ASAP7_75t_SL] 0]
      incr swapped
    }
    utl::info FLW 193 [format "round %d: %d paths under %.0f ps, %d cells to SLVT, setup WNS %.1f ps, TNS %.1f ps" \
      $round [llength $paths] $margin [dict size $candidates] [worst_slack -max] [sta::total_negative_slack -max]]
  }
  return $swapped
}

# slew: the driver of a net with a pin over max_slew at SS, its own output pin included, takes its SLVT twin,
# which drives harder from the same footprint. Hold buffers take theirs too. A driver goes back to its own
# flavour where the twin leaves a hold miss at FF. Returns the number of swaps.
proc pin_slew {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    return 0.0
  }
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc slew_drivers {max_slew} {
  set drivers {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [set driver [$net getFirstOutput]] eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[pin_slew $iterm] > $max_slew} {
        dict set drivers [$driver getInst] [pin_slew $driver]
        break
      }
    }
  }
  return $drivers
}

proc vt_slew {max_slew} {
  set drivers [slew_drivers $max_slew]
  set strengthened 0
  set restored 0
  dict for {inst slew} $drivers {
    set base [slvt_twin $inst 1]
    if {$base eq ""} {
      continue
    }
    set master [[$inst getMaster] getName]
    replace_cell [$inst getName] [lindex [get_lib_cells */${base}_ASAP7_75t_SL] 0]
    set output [$inst getFirstOutput]
    set pin [sta::find_pin "[$inst getName]/[[$output getMTerm] getName]"]
    if {[get_property $pin slack_min] < 0} {
      replace_cell [$inst getName] [lindex [get_lib_cells */$master] 0]
      incr restored
    } else {
      incr strengthened
    }
  }
  utl::info FLW 196 "[dict size $drivers] nets over $max_slew ps of slew, $strengthened drivers to SLVT, $restored kept for hold"
  set left [slew_drivers $max_slew]
  dict for {inst slew} $left {
    utl::warn FLW 199 [format "%s (%s) still drives %.1f ps, over %.0f ps" [$inst getName] [[$inst getMaster] getName] $slew $max_slew]
  }
  return $strengthened
}

proc worst_clock_slew {} {
  set worst 0.0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

# clock slew: a clock net whose sinks see more than max_clock_slew at SS gets its driver's SLVT twin, a clock
# gate of drive 4 or a buffer, which the kit update keeps; returns the number of swaps
proc vt_clock_slew {max_clock_slew} {
  set clock_slew_before [worst_clock_slew]
  set clock_drivers {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $max_clock_slew} {
      set iterm [sta::sta_to_db_pin $pin]
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        dict set clock_drivers [$driver getInst] 1
      }
    }
  }
  set clock_strengthened 0
  foreach inst [dict keys $clock_drivers] {
    set master [[$inst getMaster] getName]
    if {[regexp {^((ICGx[4-9]|BUFx[0-9]+f?)[A-Za-z0-9]*)_ASAP7_75t_[LR]$} $master -> base]
        && !([info exists ::withdrawn] && [dict exists $::withdrawn ${base}_ASAP7_75t_SL])} {
      replace_cell [$inst getName] [lindex [get_lib_cells */${base}_ASAP7_75t_SL] 0]
      incr clock_strengthened
    }
  }
  utl::info FLW 198 [format "%d clock leaf drivers over %.0f ps of slew, %d to SLVT, worst clock slew %.1f ps before and %.1f ps after" \
    [dict size $clock_drivers] $max_clock_slew $clock_strengthened $clock_slew_before [worst_clock_slew]]
  return $clock_strengthened
}

# hold: a path that misses hold at FF slows down by LVT cells taking their RVT twin, where the cell has
# ::twin_guard(setup) of setup slack to spare at SS; returns the number of swaps
proc rvt_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base] || [regexp {^(SDF|DFF|DHL|DLL|ICG|TAP|FILL|DECAP|TIE)} $base]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        return ""
      }
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "" || [get_property $pin slack_max] < $::twin_guard(setup)} {
        return ""
      }
    }
  }
  return $base
}

proc vt_hold {rounds} {
  set slowed 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -scenes fast]
    if {![llength $paths]} {
      break
    }
    set candidates {}
    foreach inst [path_instances $paths] {
      set base [rvt_twin $inst]
      if {$base ne ""} {
        dict set candidates $inst $base
      }
    }
    if {![dict size $candidates]} {
      break
    }
    dict for {inst base} $candidates {
      replace_cell [$inst getName] [lindex [get_lib_cells */${base}_ASAP7_75t_R] 0]
      incr slowed
    }
    utl::info FLW 195 [format "hold round %d: %d paths under 0 ps, %d cells to RVT, hold WNS %.1f ps, setup WNS %.1f ps" \
      $round [llength $paths] [dict size $candidates] [worst_slack -min] [worst_slack -max]]
  }
  return $slowed
}
