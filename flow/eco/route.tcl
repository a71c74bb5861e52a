set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
read_db $results/5_1_eco.odb
set block [ord::get_db_block]

# pins without an access point in the earlier attempts (DRT-1231): their nets lose their wires and are
# routed anew along their guides
set rerouted [dict create]
foreach log [lsort [glob -nocomplain $::env(ECO_ROUTE_LOGS)/6_0_route_*.log]] {
  set stream [open $log]
  foreach line [split [read $stream] \n] {
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      continue
    }
    set split [string last / $pin]
    set inst_name [string range $pin 0 [expr {$split - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]] eq "NULL"
        || [set net [$iterm getNet]] eq "NULL"} {
      utl::error FLW 410 "$log names pin $pin, which the database does not hold"
    }
    dict set rerouted [$net getName] $net
  }
  close $stream
}
dict for {name net} $rerouted {
  if {[set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  utl::info FLW 411 "net $name routed anew after a pin without access point"
}

# Nets that keep their wires are left alone in the router's first passes, so it routes the ECO's nets
# and then repairs any violation next to them. A layout in which every net of two or more pins keeps its
# wires, as after Vt swaps alone, needs no detailed route.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
utl::info FLW 413 "$unrouted nets without wires"
if {$unrouted} {
  # the flow's M2 keep-out at the SRAMs' pin edges, for this route as for the flow's
  source flow/common/sram_keepout.tcl
  sram_keepout_create
  detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1
  sram_keepout_remove
}

set stream [open $results/5_1_eco_fill.txt]
set fill_masters [read -nonewline $stream]
close $stream
filler_placement $fill_masters
check_placement
global_connect
write_db $results/6_1_fill.odb
