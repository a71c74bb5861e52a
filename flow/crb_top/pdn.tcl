# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails and the M5 and M6 straps of the top's own rows repeat the partition's grid, and M7 straps at the
# spine pitch feed them. The M6 to M7 and M8 to M9 vias take wider cut pitches than pdngen's default, which
# the kit's via spacing rules refuse.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set m7_width $::env(M7_STRAP_WIDTH)
set m5_pitch 5.4
set m5_offset 0.3
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$::env(M7_SPINE_PITCH) / 2 - $m7_width}] \
  -pitch $::env(M7_SPINE_PITCH) -offset 1.0

# bump pads
# M8 and M9 belong to the chip and only carry the current to its bumps. VSS and VDD share every row of pads,
# so that the north row, over the spine's SRAMs, serves both rails alike, and each row has one M8 strap of
# each rail under the pads. Each pad lands on five M9 straps, because one would take its current into M8 over
# 2 um of the pad's 16 um. Both layers use the kit's widest strap. The sites and rows that fit the core come
# from crb_top/bumps.tcl, which crb_top/bump_sources.py reads too, so the IR analysis gets the same pads.
source [file join [file dirname [info script]] bumps.tcl]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set pad_sites [bump_sites $core_width]
set pad_rows [bump_rows $core_height]
if {$pad_sites < 2 || $pad_rows < 1} {
  utl::error FLW 203 "a core of $core_width by $core_height um holds no bump pad of each rail"
}
utl::info FLW 204 "bump pads: $pad_sites sites by $pad_rows rows"
add_pdn_stripe -grid core -layer M8 -width $bump_strap_width -spacing [expr {$bump_strap_pitch - $bump_strap_width}] \
  -pitch $bump_pitch -offset [expr {[bump_first_row $core_height] - $bump_strap_pitch / 2}] -number_of_straps $pad_rows \
  -starts_with GROUND
for {set site 0} {$site < $pad_sites} {incr site} {
  set x [expr {$bump_first_column + $site * $bump_pitch / 2}]
  add_pdn_stripe -grid core -layer M9 -width $bump_strap_width -spacing [expr {$bump_strap_pitch - $bump_strap_width}] \
    -pitch $bump_strap_pitch -offset [expr {$x - ($bump_straps - 1) * $bump_strap_pitch / 2}] \
    -number_of_straps $bump_straps -nets [lindex {VSS VDD} [expr {$site % 2}]]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# bottom rail
# The south pins on M5 end 7 nm below the M5 pad that a via on the bottom VSS rail would need, so pdngen
# leaves out the rail's via stacks. An M3 jumper three tracks wide, four tracks west of each VSS strap,
# ties it to the next VSS rail.
set tech [ord::get_db_tech]
set m3 [$tech findLayer M3]
set m3_pitch [$m3 getPitch]
set m3_first [lindex [[$block findTrackGrid $m3] getGridX] 0]
set via23 [$tech findVia VIA23]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bottom_rail [$core yMin]
set next_rail [expr {$bottom_rail + 2 * $row_height}]
set jumpers [odb::dbSWire_create [$block findNet VSS] ROUTED]
set jumper_width [expr {2 * $m3_pitch + [$m3 getWidth]}]
set via_overhang 14
for {set x [expr {[$core xMin] + round($m5_offset * $dbu) - 4 * $m3_pitch}]} {$x < [$core xMax]} {incr x [expr {round($m5_pitch * $dbu)}]} {
  set track [expr {$m3_first + $m3_pitch * round(($x - $m3_first) / double($m3_pitch))}]
  odb::dbSBox_create $jumpers $m3 [expr {$track - $jumper_width / 2}] [expr {$bottom_rail - $via_overhang}] \
    [expr {$track + $jumper_width / 2}] [expr {$next_rail + $via_overhang}] STRIPE
  foreach y [list $bottom_rail $next_rail] {
    foreach offset [list -$m3_pitch 0 $m3_pitch] { odb::dbSBox_create $jumpers $via23 [expr {$track + $offset}] $y STRIPE }
  }
}

# partitions
# Their supply pins are the M6 straps, which the top crosses with M7 straps at twice the spine's pitch.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells crb_chan -grid_over_boundary \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_stripe -grid partitions -layer M7 -width $m7_width -spacing [expr {$::env(M7_PARTITION_PITCH) / 2 - $m7_width}] \
  -pitch $::env(M7_PARTITION_PITCH) -offset 1.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partitions -layers {M7 M8}

# SRAMs
# Their VDD and VSS run across them on M4, under the core grid's M5 straps, so vias down from M5 connect them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64 fakeram7_64x256} \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid sram -layers {M4 M5}
