set scan_enable_clock scan_clk
source constraints/crb_top_func.sdc

# test clock
# scan_en is held low in functional operation and switches only under test, where the clock runs at the
# shift mode's 10 ns. The flow times it against that clock, a second clock on clk that never runs with
# core_clk, because a single core cycle cannot carry it to the scan flops of the top and the partitions.
create_clock -name $scan_enable_clock -period 10000 -add [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks $scan_enable_clock]
set_clock_uncertainty -hold 8 [get_clocks $scan_enable_clock]
set_clock_groups -physically_exclusive -group core_clk -group $scan_enable_clock

# scan enable
# The flow leaves scan_en free, so that placement and repair also see the shift paths and fix their hold.
unset_case_analysis [get_ports scan_en]
set test_outside [at_mean_arrival $scan_enable_clock]
set_input_delay {*}$test_outside -max 2500 [get_ports scan_en]
set_input_delay {*}$test_outside -min 0 [get_ports scan_en]

# hold margin behind the partitions' outputs
# The partitions' fast models and the top's estimates read the hold of a path from a partition output into
# a register of the top about 32 ps better than flat timing of the routed and extracted layout does: in
# closure_3 the spine link's entry registers that u_chan2's up_dat_data outputs drive directly held +14.5 ps
# at global route (specification's uncertainty), -8.9 ps in the top's own sign-off and -17.1 ps flat. With
# 20 ps more of hold uncertainty at their clock pins the flow's repair left them +33.4 ps at global route
# (run record closure_3), about 2 ps above that loss, so the flow adds 30 ps at the clock pin of every
# register on a net that a partition output drives. The kit update's ECO, which times the extracted layout,
# sets partition_hold_margin to 10 ps, for the flat read alone. Only the flow reads this file; sign-off keeps
# the specification's uncertainty.
if {![info exists partition_hold_margin]} {
  set partition_hold_margin 30
}
# An unconnected partition output has no net, and get_nets gives NULL for it, which get_cells would report as an
# object not found (STA-0101) and the placed check counts as a failure: only connected outputs are taken.
set partition_output_nets {}
foreach pin [get_pins -filter "direction == output" u_chan*/*] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && $net ne "NULL"} {
    lappend partition_output_nets $net
  }
}
set partition_capture_clocks {}
foreach cell [get_cells -quiet -of_objects $partition_output_nets] {
  set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {[llength $clock_pin]} {
    lappend partition_capture_clocks [get_full_name $clock_pin]
  }
}
if {[llength $partition_capture_clocks]} {
  set_clock_uncertainty -hold [expr {8 + $partition_hold_margin}] [get_pins $partition_capture_clocks]
}

# hold margin at the top's SRAMs
# The SRAMs' clock arrives later on the routed and extracted top than global route's estimate has it: in run
# closure_4 the hold slack at FF of the move buffer's second SRAM fell from +10.1 ps at global route to -7.2 ps
# in sign-off (its write data inputs, behind a clock leaf of 27.8 fF), and that of the lookup's first data
# SRAM from +20.9 to +8.5 ps. The flow therefore adds 20 ps of hold uncertainty at every SRAM clock pin of the
# top, above that 17.3 ps loss, so that its repair at global route leaves these inputs at least 30 ps. The kit
# update's ECO, which times the extracted layout, sets sram_hold_margin to 0. Sign-off keeps the
# specification's uncertainty.
if {![info exists sram_hold_margin]} {
  set sram_hold_margin 20
}
set sram_clock_pins {}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"] {
  set clock_pin [get_pins -quiet [get_full_name $cell]/clk]
  if {[llength $clock_pin]} {
    lappend sram_clock_pins [get_full_name $clock_pin]
  }
}
if {[llength $sram_clock_pins] && $sram_hold_margin > 0} {
  set_clock_uncertainty -hold [expr {8 + $sram_hold_margin}] [get_pins $sram_clock_pins]
}

# hold margin behind far clock leaves
# A leaf buffer that stands far from its driver takes longer on the extracted layout than on the global
# route's estimate. In run closure_10 the leaf in front of the spine's east down data payload stood more than
# 90 um from its driver and took 73.3 ps at FF against 61.1 ps on the estimate, and four endpoints behind it
# that held +11.6 to +13.3 ps at global route missed hold in sign-off by up to 2.4 ps. Of that tree's 252 leaf
# buffers, 220 stood within 40 um of their drivers and 26 beyond 60 um. Once the tree is built, the flow adds
# 15 ps of hold uncertainty at the clock pins of the registers behind every leaf more than 50 um from its
# driver, through the leaf's clock gates and buffers. The kit update's ECO and the hold repair on the routed
# top, which time the extracted layout, set leaf_hold_margin to 0.
if {![info exists leaf_hold_margin]} {
  set leaf_hold_margin 15
}
if {![info exists far_leaf_distance]} {
  set far_leaf_distance 50
}
set far_leaf_clocks {}
if {$leaf_hold_margin > 0 && [info exists ::clock_tree_built] && $::clock_tree_built
    && [info commands sta::sta_to_db_inst] ne ""} {
  set partition_capture [dict create]
  foreach name $partition_capture_clocks {
    dict set partition_capture $name 1
  }
  foreach leaf [get_cells -quiet clkbuf_leaf_*] {
    if {[string match *_twin [get_full_name $leaf]]} {
      continue
    }
    set input_net [get_nets -quiet -of_objects [get_pins -of_objects $leaf -filter "direction == input"]]
    set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects $input_net -filter "direction == output"]]
    if {[llength $driver] != 1} {
      continue
    }
    lassign [[sta::sta_to_db_inst $leaf] getLocation] x y
    lassign [[sta::sta_to_db_inst $driver] getLocation] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $far_leaf_distance * [[ord::get_db_block] getDbUnitsPerMicron]} {
      continue
    }
    set nets [get_nets -quiet -of_objects [get_pins -of_objects $leaf -filter "direction == output"]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master] || [string match BUF* $master]} {
          lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        } elseif {[string match */CLK [set name [get_full_name $pin]]] && ![dict exists $partition_capture $name]} {
          lappend far_leaf_clocks $name
        }
      }
    }
  }
}
if {[llength $far_leaf_clocks]} {
  set_clock_uncertainty -hold [expr {8 + $leaf_hold_margin}] [get_pins $far_leaf_clocks]
}
