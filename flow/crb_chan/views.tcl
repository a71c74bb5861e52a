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

# mode constraints as the layout resolves them, a session each, for the chip's own analysis
if {[info exists ::env(VIEW_MODE)]} {
  set ::clock_tree_built 1
  source $platform/setRC.tcl
  read_spef [file rootname $::env(VIEW_ODB)].spef
  read_sdc constraints/crb_chan_$::env(VIEW_MODE).sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/crb_chan_$::env(VIEW_MODE).sdc
  utl::info FLW 154 "$::env(VIEW_MODE) constraints in $views/crb_chan_$::env(VIEW_MODE).sdc"
  exit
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
  # supply pins in pieces
  # The top's IR analysis ties a macro's current to the middle of each of its pin shapes, so a strap written
  # as one shape would draw the partition's whole current at the middle of the partition. Each M6 strap is
  # cut halfway between the M5 vias that feed it instead, one piece to each via.
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set feeds {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[[$via getTopLayer] getName] eq "M6"} {
          lappend feeds [$box getViaXY]
        }
      }
    }
    if {$feeds eq ""} {
      utl::error FLW 153 "no M5 to M6 vias on $name to cut its pins at"
    }
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        set shapes [lmap box [$pin getBoxes] {list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
        odb::dbBPin_destroy $pin
        set pin [odb::dbBPin_create $port]
        foreach shape $shapes {
          lassign $shape layer x0 y0 x1 y1
          set cuts {}
          foreach feed $feeds {
            lassign $feed x y
            if {$y > $y0 && $y < $y1 && $x > $x0 && $x < $x1} {
              lappend cuts $x
            }
          }
          set cuts [lsort -integer -unique $cuts]
          set left $x0
          foreach x [lrange $cuts 0 end-1] next [lrange $cuts 1 end] {
            set right [expr {($x + $next) / 2}]
            odb::dbBox_create $pin $layer $left $y0 $right $y1
            set left $right
          }
          odb::dbBox_create $pin $layer $left $y0 $x1 $y1
        }
        $pin setPlacementStatus FIRM
      }
    }
  }
  write_abstract_lef -bloat_occupied_layers $views/crb_chan.lef
  utl::info FLW 152 "abstract from [file tail $::env(VIEW_ODB)]"
}
