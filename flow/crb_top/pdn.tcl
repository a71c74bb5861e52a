# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails and the M5 and M6 straps of the top's own rows repeat the partition's grid. M7 straps at the spine
# pitch feed them, and M8 and M9 carry the chip's power at the bump pitch. The M6 to M7 and M8 to M9 vias
# take wider cut pitches than pdngen's default, which the kit's via spacing rules refuse.
set m7_width $::env(M7_STRAP_WIDTH)
set chip_width $::env(CHIP_STRAP_WIDTH)
set chip_pitch $::env(CHIP_STRAP_PITCH)
set chip_spacing [expr {$chip_pitch / 2 - $chip_width}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$::env(M7_SPINE_PITCH) / 2 - $m7_width}] \
  -pitch $::env(M7_SPINE_PITCH) -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $chip_width -spacing $chip_spacing -pitch $chip_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $chip_width -spacing $chip_spacing -pitch $chip_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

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
