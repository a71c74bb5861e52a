set label "netlist"
source [file join [file dirname [info script]] load.tcl]
set block [load_layout $::env(CHECK_ODB)]

# physical cells have no function, as in the flow's own final netlist
set removed {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[physical_only $master]} {
      lappend removed [$master getName]
    }
  }
}
write_verilog -remove_cells $removed $::env(CHECK_NETLIST)
