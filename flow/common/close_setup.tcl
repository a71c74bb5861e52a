# setup closure on the routed database
# The cells of the failing paths at SS take their SLVT twin, which has the same footprint and pins, so the
# routing stays as it is. A cell within CLOSE_HOLD_GUARD of a hold miss at FF is left alone. Flops, clock cells and gates of four or more inputs keep their Vt, because the kit
# update withdraws the x1 SLVT flops and the SLVT complex gates of four or more inputs. The share of SLVT
# cells stays under CLOSE_SLVT_SHARE.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set slvt_lef [lsearch -inline -glob $::env(ADDITIONAL_LEFS) *_SL_1x_*.lef]
if {[$db findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
  if {$slvt_lef eq ""} {
    utl::error FLW 190 "no SLVT LEF among ADDITIONAL_LEFS, set ASAP7_USE_VT to include SLVT"
  }
  read_lef -library $slvt_lef
}
if {[llength [get_lib_cells -quiet */INVx1_ASAP7_75t_SL]] == 0} {
  utl::error FLW 191 "no SLVT Liberty loaded, set ASAP7_USE_VT to include SLVT"
}

# parasitics as the final report extracts them, from close_extract.tcl, for both corners
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/5_4_close.spef
if {![file exists $spef]} {
  utl::error FLW 197 "no $spef, run close_extract.tcl first"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

source [file join [file dirname [info script]] vt_twins.tcl]
set ::twin_guard(hold) $::env(CLOSE_HOLD_GUARD)
set ::twin_guard(setup) $::env(CLOSE_SETUP_GUARD)

set margin $::env(CLOSE_SETUP_MARGIN)
utl::info FLW 192 [format "before: setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at FF, SLVT %.2f%%" \
  [worst_slack -max] [sta::total_negative_slack -max] [worst_slack -min] [slvt_share]]
set swapped [vt_setup $margin $::env(CLOSE_ROUNDS) $::env(CLOSE_SLVT_SHARE)]
# slew, set by CLOSE_MAX_SLEW at SS
set strengthened [vt_slew $::env(CLOSE_MAX_SLEW)]
# clock slew, set by CLOSE_MAX_CLOCK_SLEW at SS
vt_clock_slew $::env(CLOSE_MAX_CLOCK_SLEW)
# hold
set slowed [vt_hold $::env(CLOSE_ROUNDS)]

utl::info FLW 194 [format "after: setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at FF, %d cells to SLVT for setup and %d for slew, %d to RVT, SLVT %.2f%%" \
  [worst_slack -max] [sta::total_negative_slack -max] [worst_slack -min] $swapped $strengthened $slowed [slvt_share]]
report_checks -path_delay max -group_path_count 2 -scenes slow
report_checks -path_delay min -group_path_count 2 -scenes fast

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
