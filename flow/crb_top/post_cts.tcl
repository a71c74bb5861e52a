set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set vt [lindex $::env(ASAP7_USE_VT) 0]
set suffix [dict get {LVT L RVT R SLVT SL} $vt]

source $::env(PROJECT_HOME)/flow/common/gate_leaves.tcl

# SRAM clocks on the register tree
# Each SRAM clock pin takes the leaf net of the nearest register that the SRAM's own clock net reaches
# through buffers alone, so that no clock gate ever stops an SRAM. An SRAM clock pin loads as much as 40
# flops, so it gets a BUFx12 of its own on the same parent net as that leaf's driver, and arrives with the
# registers around it.
proc clock_root {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell eq "" || ![get_property $cell is_buffer]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return [$net getName]
}

set register_clock_pins [lmap pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : $iterm}
}]
set sram_index 0
foreach entry $::top_sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  set sram_pin [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$sram_pin getAvgXY] -> sram_x sram_y
  set ranked [lsort -integer -index 0 [lmap iterm $register_clock_pins {
    lassign [$iterm getAvgXY] -> x y
    list [expr {abs($x - $sram_x) + abs($y - $sram_y)}] $iterm
  }]]
  set leaf NULL
  foreach candidate $ranked {
    set net [[lindex $candidate 1] getNet]
    if {$net ne "NULL" && [clock_root $net] eq $net_name} {
      set leaf $net
      break
    }
  }
  if {$leaf eq "NULL"} {
    utl::error FLW 271 "no register leaf of $net_name for $inst_name/$pin_name"
  }
  set leaf_driver [[$leaf getFirstOutput] getInst]
  if {![string match BUF* [[$leaf_driver getMaster] getName]]} {
    $sram_pin connect $leaf
    utl::info FLW 272 "$inst_name/$pin_name on [$leaf getName]"
    continue
  }
  set sram_buffer [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_$suffix] sram_clock_[incr sram_index]]
  set sram_net [odb::dbNet_create $block sram_clock_${sram_index}_out]
  $sram_net setSigType CLOCK
  [$sram_buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
  [$sram_buffer findITerm Y] connect $sram_net
  $sram_pin connect $sram_net
  $sram_buffer setLocation $sram_x $sram_y
  $sram_buffer setPlacementStatus PLACED
  utl::info FLW 272 "$inst_name/$pin_name on [$sram_buffer getName], beside [$leaf_driver getName] of [$leaf getName]"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# partition clock feed
# A root buffer beside the clock pin drives one buffer next to each partition's clock pin. The partition's
# registers then sit at its pin's arrival plus its own clock latency, which its slow model gives as the
# minimum and maximum clock tree path. The partition pins are due at the top's mean register latency less
# the middle of that range. Where they cannot be that early, the due time is the latest pin's arrival and
# the top's own tree gets delay stages at its root until its registers meet the partitions'. Delay stages
# in front of each earlier partition's buffer then bring its pin to the due time.
proc clock_tree_path {lib_file type} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  if {![regexp "timing_type : ${type}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*\\x7b\\s*values\\(\"(\[-0-9.\]+)\"" $text -> value]} {
    utl::error FLW 273 "no $type clock tree path in $lib_file"
  }
  return $value
}

proc add_buffer {master name x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# one stage between a buffer's input and its net, returns the stage
proc add_stage {master name buffer} {
  lassign [$buffer getLocation] x y
  set stage [add_buffer $master $name $x $y [[$buffer findITerm A] getNet]]
  [$buffer findITerm A] connect [[$stage findITerm Y] getNet]
  return $stage
}

proc drop_stage {buffer stage} {
  [$buffer findITerm A] connect [[$stage findITerm A] getNet]
  set stage_net [[$stage findITerm Y] getNet]
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $stage_net
}

set slow_view $::env(CHAN_VIEWS)/crb_chan_slow.lib
set internal_min [clock_tree_path $slow_view min]
set internal_max [clock_tree_path $slow_view max]
set internal [expr {($internal_min + $internal_max) / 2}]
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

set port_net [[$block findBTerm clk] getNet]
lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y
set core [$block getCoreArea]
set pin_y [expr {max($pin_y, [$core yMin])}]
set feed_root [add_buffer [$db findMaster BUFx24_ASAP7_75t_$suffix] clk_partition_root [expr {$pin_x - 2 * $dbu}] $pin_y $port_net]
set feed_net [[$feed_root findITerm Y] getNet]
set leaf_master [$db findMaster BUFx12_ASAP7_75t_$suffix]
set stage_master [$db findMaster BUFx4_ASAP7_75t_$suffix]
set feeds {}
foreach entry $::top_partition_clock_pins {
  lassign $entry inst_name pin_name
  set partition_pin [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$partition_pin getAvgXY] -> x y
  set leaf [add_buffer $leaf_master ${inst_name}_clock $x $y $feed_net]
  $partition_pin connect [[$leaf findITerm Y] getNet]
  lappend feeds [list $leaf [get_pins $inst_name/$pin_name]]
}
estimate_parasitics -placement
set latest [tcl::mathfunc::max {*}[lmap feed $feeds {get_property [lindex $feed 1] arrival_max_rise}]]

# top tree to the partitions
set register_mean [mean_clock_arrival core_clk slow]
set target [expr {$register_mean - $internal}]
utl::info FLW 274 [format "top registers at %.1f ps, partition clock tree paths %.1f to %.1f ps, partition pins due at %.1f ps, latest at %.1f ps" \
  $register_mean $internal_min $internal_max $target $latest]
set tree_root [lindex [lmap iterm [[[$block findBTerm clk] getNet] getITerms] {
  expr {[[$iterm getInst] getName] eq "clk_partition_root" ? [continue] : [$iterm getInst]}
}] 0]
set tree_net [[$tree_root findITerm Y] getNet]
set tree_stages 0
if {$target < $latest} {
  set target $latest
  set tree_stage_master [$db findMaster BUFx12_ASAP7_75t_$suffix]
  while {$register_mean < $latest + $internal && $tree_stages < 16} {
    incr tree_stages
    set stage [add_buffer $tree_stage_master clk_tree_delay_$tree_stages {*}[$tree_root getLocation] $tree_net]
    foreach iterm [$tree_net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $stage} {
        $iterm disconnect
        $iterm connect [[$stage findITerm Y] getNet]
      }
    }
    set previous $register_mean
    estimate_parasitics -placement
    set register_mean [mean_clock_arrival core_clk slow]
    if {$register_mean - ($latest + $internal) > ($latest + $internal) - $previous} {
      set stage_net [[$stage findITerm Y] getNet]
      foreach iterm [$stage_net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $tree_net
        }
      }
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $stage_net
      incr tree_stages -1
      estimate_parasitics -placement
      set register_mean [mean_clock_arrival core_clk slow]
      break
    }
  }
  utl::info FLW 276 [format "top registers at %.1f ps with %d delay stages at the root of the top's tree" \
    $register_mean $tree_stages]
}

foreach feed $feeds {
  lassign $feed leaf pin
  set arrival [get_property $pin arrival_max_rise]
  set stages 0
  while {$arrival < $target && $stages < 16} {
    incr stages
    set stage [add_stage $stage_master [$leaf getName]_delay_$stages $leaf]
    set previous $arrival
    estimate_parasitics -placement
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival - $target > $target - $previous} {
      drop_stage $leaf $stage
      incr stages -1
      estimate_parasitics -placement
      set arrival [get_property $pin arrival_max_rise]
      break
    }
  }
  utl::info FLW 275 [format "%s at %.1f ps with %d delay stages, %+.1f ps from its due time" \
    [get_full_name $pin] $arrival $stages [expr {$arrival - $target}]]
}

source $::env(PROJECT_HOME)/flow/common/scan_by_leaf.tcl

# tree figures
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold
report_clock_skew -setup -include_internal_latency

# port budgets against the built tree
# The SDC counts port delays from the mean clock arrival, which exists only once the tree is built.
read_sdc $::env(FLOW_SDC)

# partition pins, then timing repair
estimate_parasitics -placement
source $::env(PROJECT_HOME)/flow/crb_top/pin_buffers.tcl
repair_timing_helper -setup

# hold
# The SRAMs need 50 ps of hold on every input, which plain buffers meet only five or more deep. The
# platform's list bars the hold buffers with the other xp cells, so they are allowed for this repair.
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing_helper -hold -max_buffer_percent 30
source $::env(PROJECT_HOME)/flow/common/gate_proxies_remove.tcl
check_placement
global_connect
