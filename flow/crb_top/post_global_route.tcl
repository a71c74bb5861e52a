# setup repair on the routed parasitics
# The top's long nets read up to 180 ps slower on their routes than placement's estimate had them, most of
# them the broadcast from the lookup pipeline to the 32 response queue entries. Setup is repaired here to
# the flow's margin, and the shared hook then repairs slew, load and hold as in the partition.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper -setup
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_setup.rpt

source $::env(PROJECT_HOME)/flow/common/global_route.tcl

# hold after the incremental route
# The hold repair above is judged on the estimate before global_route -end_incremental routes the nets that it
# changed, and that route can shorten a long net that the repair counted on. On the top of closure_4 with the
# SRAM hold margin of the flow SDC, the repair ended at +10.0 ps and the rerouted top read -10.1 ps at the move
# buffer's second SRAM: the write data net that feeds both banks fell from 30.2 to 19.9 fF, and its wire delay
# from 34.5 to 11.1 ps. Hold is therefore repaired again on the rerouted estimate, in up to
# TOP_HOLD_ROUNDS rounds, while the worst hold slack stays under half the flow's hold margin.
set hold_target [expr {0.5 * $::env(HOLD_SLACK_MARGIN)}]
for {set round 1} {$round <= $::env(TOP_HOLD_ROUNDS)} {incr round} {
  set worst [worst_slack -min]
  if {$worst >= $hold_target} {
    break
  }
  utl::info FLW 182 [format "hold round %d after the incremental route: worst hold slack %.1f ps" $round $worst]
  global_route -start_incremental
  repair_timing_helper -hold -max_buffer_percent 30
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_hold_$round.rpt
  estimate_parasitics -global_routing
}
utl::info FLW 183 [format "hold after the incremental route: worst hold slack %.1f ps, setup %.1f ps" \
  [worst_slack -min] [worst_slack -max]]
