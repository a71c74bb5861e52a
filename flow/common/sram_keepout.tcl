# M2 keep-out along the pin edge of each SRAM, for detailed routing only
# pre_detail_route.tcl creates it and post_detail_route.tcl removes it, so the keep-out lives only in the
# router's session and reaches no later stage, the GDS included.
# The SRAMs' pins are on M4 along one edge, over an obstruction that covers M1 to M4 of the whole macro.
# The router reaches a pin from an M3 track just outside that edge, and may jog on M2 there; an M2 line end
# on the last M3 track before the edge stands 13 nm from the obstruction, under the M2 spacing, and no later
# pass of the router moved it (the partition at the outline of release 1.1, net u_runs/bitmap_rdata[59],
# 57 passes with that one violation). The keep-out holds M2 off a strip two M2 pitches wide along the pin
# edge, so that no line end can stand there; nothing else in the strip needs M2.
set ::sram_keepout_width 0.072
set ::sram_keepout_layer M2

proc sram_pin_edges {} {
  set block [ord::get_db_block]
  set edges {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fakeram* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set left 0
    set right 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        continue
      }
      set pin [$iterm getBBox]
      if {[$pin xMin] == [$box xMin]} {
        incr left
      } elseif {[$pin xMax] == [$box xMax]} {
        incr right
      }
    }
    if {$left == 0 && $right == 0} {
      utl::error FLW 231 "[$inst getName]: no signal pin on its west or east edge"
    }
    lappend edges [list $inst [expr {$left >= $right ? "west" : "east"}]]
  }
  return $edges
}

proc sram_keepout_create {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $::sram_keepout_layer]
  set width [expr {round($::sram_keepout_width * $dbu)}]
  set ::sram_keepouts {}
  foreach edge [sram_pin_edges] {
    lassign $edge inst side
    set box [$inst getBBox]
    if {$side eq "west"} {
      set x1 [expr {[$box xMin] - $width}]
      set x2 [$box xMin]
    } else {
      set x1 [$box xMax]
      set x2 [expr {[$box xMax] + $width}]
    }
    lappend ::sram_keepouts [odb::dbObstruction_create $block $layer $x1 [$box yMin] $x2 [$box yMax]]
  }
  utl::info FLW 232 "[llength $::sram_keepouts] SRAM pin edges kept clear of $::sram_keepout_layer for $::sram_keepout_width um"
}

proc sram_keepout_remove {} {
  if {![info exists ::sram_keepouts]} {
    utl::error FLW 233 "no SRAM keep-outs to remove in this session"
  }
  foreach obstruction $::sram_keepouts {
    odb::dbObstruction_destroy $obstruction
  }
  utl::info FLW 234 "[llength $::sram_keepouts] SRAM keep-outs removed after detailed routing"
  set ::sram_keepouts {}
}
