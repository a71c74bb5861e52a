# A session reads one corner only, because with several loaded every model gets the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $views

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]

# libraries of the corner
source $platform/liberty_suppressions.tcl
set process [dict get {slow SS fast FF typical TT} $corner]
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
foreach master [lsort -unique [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}}]] {
  read_liberty $platform/lib/NLDM/$master.lib
}

# constraints without a driving cell
read_sdc constraints/crb_chan_views.sdc
source $platform/setRC.tcl
set spef [file rootname $::env(VIEW_ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# a built tree (stage 4 on) counts into the arcs, and the source latency stays with the top
regexp {^([0-9])_} [file tail $::env(VIEW_ODB)] -> stage
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name crb_chan_$corner -cell_name crb_chan $views/crb_chan_$corner.lib
utl::info FLW 151 "timing model for the $corner corner from [file tail $::env(VIEW_ODB)]"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/crb_chan.lef
  utl::info FLW 152 "abstract from [file tail $::env(VIEW_ODB)]"
}
