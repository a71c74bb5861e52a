# before detailed routing: the M2 keep-out at the SRAMs' pin edges (sram_keepout.tcl)
source [file join $::env(PROJECT_HOME) flow/common/sram_keepout.tcl]
sram_keepout_create
