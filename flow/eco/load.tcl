# A level's database with the updated kit: Liberty of every flavour at SS and FF, with the macros' views
# that ECO_SLOW_LIBS and ECO_FAST_LIBS name, the SLVT abstracts and the updated layer RC.
set platform $::env(ECO_PLATFORM)
set results $::env(ECO_RESULTS)
file mkdir $results

# figures of a stage: slack at each corner, slew and load, withdrawn cells in use
proc report_figures {stage} {
  foreach {corner side check} {slow max setup fast min hold} {
    set scene [sta::find_scene $corner]
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    set count [sta::endpoint_violation_count $side]
    utl::report [format "eco %s: %s at %s, worst slack %.1f ps, total negative slack %.1f ps, %d endpoints" \
      $stage $check $corner $worst $total $count]
  }
  utl::report [format "eco %s: %d slew and %d capacitance violations" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  utl::report [format "eco %s: %d instances of withdrawn cells" $stage [llength [banned_instances]]]
}

proc banned_instances {} {
  lmap inst [[ord::get_db_block] getInsts] {
    expr {[dict exists $::withdrawn [[$inst getMaster] getName]] ? $inst : [continue]}
  }
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

# libraries of the updated kit, every flavour, ahead of the database
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_2[12]*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  foreach lib $::env(ECO_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}

# withdrawn cells, as the updated Liberty marks them
# They are taken before the database is read, which marks every cell without an abstract dont-use too.
# ECO_KIT=frozen runs the same steps with the frozen kit, as the top's hold repair on its routed layout
# (make top-hold): that kit withdraws nothing, and no cell is swapped for it.
set withdrawn [dict create]
if {[info exists ::env(ECO_KIT)] && $::env(ECO_KIT) eq "frozen"} {
  utl::info FLW 423 "frozen kit in $platform: no withdrawn cells"
} else {
  foreach cell [get_lib_cells */*] {
    if {[get_property $cell dont_use]} {
      dict set withdrawn [get_name $cell] 1
    }
  }
  utl::info FLW 401 "[dict size $withdrawn] withdrawn cells in the updated Liberty"
  if {![dict size $withdrawn]} {
    utl::error FLW 403 "the Liberty of $platform withdraws no cell, so it is not the updated kit"
  }
}

# The top's flow SDC adds hold uncertainty behind the partitions' outputs for the loss from global route to
# the extracted layout; on the extracted layout only the flat read's own loss is kept.
set ::partition_hold_margin $::env(ECO_PARTITION_HOLD_MARGIN)
# Its hold margins at the top's SRAM clock pins and behind far clock leaves cover the same loss from global
# route to the extracted layout, which the ECO does not have.
set ::sram_hold_margin $::env(ECO_SRAM_HOLD_MARGIN)
set ::leaf_hold_margin $::env(ECO_LEAF_HOLD_MARGIN)

read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
utl::info FLW 402 "[file tail $::env(ECO_START)] with the kit in $platform"

# The frozen flow read the LVT and RVT abstracts only, and a swap may take an SLVT cell.
if {[$db findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}

source $platform/setRC.tcl
