# Global route of the placed top, before its clock tree, with the clock net routed as a signal. The top's
# clock tree waits for a macro tree of its own, and the congestion of the link band does not depend on it.
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# timing libraries at the slow corner
set platform $::env(PLATFORM_DIR)
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_liberty $::env(VIEW_DIR)/crb_chan_slow.lib
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# routing resources as the platform sets them
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M2-M7

# Overflow is allowed so that the database and its congestion map survive a congested route, and
# top-band reports it.
global_route -congestion_iterations 30 -congestion_report_file $::env(CONGESTION_REPORT) -allow_congestion -verbose
estimate_parasitics -global_routing
report_wns
report_tns
write_db $::env(ROUTED_ODB)
