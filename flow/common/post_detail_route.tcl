# after detailed routing: the keep-out of pre_detail_route.tcl goes, before the database is written
source [file join $::env(PROJECT_HOME) flow/common/sram_keepout.tcl]
sram_keepout_remove
