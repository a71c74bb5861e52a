# Vt twins on the ECO's routed layout
# The ECO's repair judges the cells and nets that it changes on the estimate of the global route, and only the
# detailed route fixes their wires: on the partition of release 1.1 the repair's +15.2 ps of setup at SS read
# -6.8 ps at 5 endpoints once the 55 nets were routed and extracted (u_runs/u_head/u_gate clock gate
# enables). The twins of the ECO's first step then run again here, on the parasitics that figures.tcl
# extracted from the routed layout with the updated rules, before the final report and the GDS. A twin has
# the footprint and pins of its cell, so no cell moves and no wire changes; a layout that already keeps
# ECO_SETUP_MARGIN gets no twin. 6_1_fill.odb is written again.
source [file join [file dirname [info script]] load.tcl]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] .. common vt_twins.tcl]
set ::twin_guard(hold) $::env(ECO_HOLD_GUARD)
set ::twin_guard(setup) $::env(ECO_SETUP_GUARD)
report_figures routed
set twins_setup [vt_setup $::env(ECO_SETUP_MARGIN) $::env(ECO_ROUNDS) $::env(ECO_SLVT_SHARE)]
set twins_slew [vt_slew $::env(ECO_MAX_SLEW)]
set twins_clock [vt_clock_slew $::env(ECO_MAX_CLOCK_SLEW)]
set twins_hold [vt_hold $::env(ECO_ROUNDS)]
utl::info FLW 421 [format "Vt twins on the routed layout: %d to SLVT for setup, %d for slew, %d clock drivers to SLVT, %d to RVT for hold, SLVT %.2f%%" \
  $twins_setup $twins_slew $twins_clock $twins_hold [slvt_share]]
sta::delays_invalid
report_figures routed_twins
if {[llength [banned_instances]]} {
  utl::error FLW 422 "[llength [banned_instances]] instances of withdrawn cells after the twins"
}
write_db $::env(ECO_RESULTS)/6_1_fill.odb
