# partition input pins within CHAN_PIN_SLEW
# The partition's timing models hold constant arcs, taken with sharp edges on its inputs, so a slow edge at a
# partition pin slows the partition's first cells without any model seeing it. In closure run 1 the top drove
# 517 partition inputs slower than 60 ps at SS, up to 444 ps, and flat timing missed setup at three of them.
# Every net that reaches a partition input slower than CHAN_PIN_SLEW at SS gets a buffer next to that
# partition's pins, which then drives only them over a short wire. The buffer is dont-touch, so that later
# repair keeps it; the wire to it is the top's own, which repair sees. A limit on the models' pins instead
# stopped the resizer in global placement (flow manual, Partition views).
# Sourced by post_cts.tcl with the SDC read and placement parasitics estimated.
set pin_slew $::env(CHAN_PIN_SLEW)
set pin_buffer_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_[dict get {LVT L RVT R SLVT SL} [lindex $::env(ASAP7_USE_VT) 0]]] 0]

# every data input of the partitions with its slew at SS, the worst first
proc partition_input_slews {} {
  set slews {}
  foreach pin [get_pins -filter "direction == input" u_chan*/*] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend slews [list [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}] $pin]
    }
  }
  return [lsort -real -decreasing -index 0 $slews]
}

# slow partition inputs, by net and partition
set slews [partition_input_slews]
set worst_before [lindex $slews 0 0]
set slow_pins [dict create]
foreach entry $slews {
  lassign $entry slew pin
  if {$slew <= $pin_slew} {
    break
  }
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend slow_pins [list [[$iterm getNet] getName] [[$iterm getInst] getName]] $iterm
}

set inserted 0
dict for {key iterms} $slow_pins {
  lassign $key net_name partition
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] -> x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}]
  set y [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}]
  set name pin_buffer_[incr inserted]
  insert_buffer -buffer_cell $pin_buffer_cell -load_pins [lmap iterm $iterms {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }] -location [list $x $y] -buffer_name $name -net_name ${name}_out
  set_dont_touch [get_cells $name]
}
detailed_placement
estimate_parasitics -placement

set slews [partition_input_slews]
set worst_after [lindex $slews 0 0]
set over [llength [lmap entry $slews {expr {[lindex $entry 0] > $pin_slew ? 1 : [continue]}}]]
utl::info FLW 285 [format "%d buffers at partition pins over %.0f ps; worst partition input slew %.1f ps before and %.1f ps after, %d still over" \
  $inserted $pin_slew $worst_before $worst_after $over]
