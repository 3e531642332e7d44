# ============================================================================
# via_keepout.tcl -- via keep-out along the notch, before detailed routing
# ============================================================================
# Run by the flow before detailed routing (PRE_DETAIL_ROUTE_TCL).
#
# The notch of the die outline is an obstruction on every layer. A wire may
# run on the last track beside it, but a via there is too close: on the
# last M3 track before the notch's west edge, 27 nm from it, the M2
# enclosure of VIA23 reaches 14 nm towards the edge and leaves 13 nm where
# M2 asks for 18 nm. On 521b158 the detailed router placed two such vias
# for one net in the crowded channel along that edge and kept them through
# 59 iterations (runs/route_521b158.rst).
#
# Each cut layer between the signal routing layers gets an obstruction strip
# along every edge of the notch that faces the core. The strip's width is
# the largest reach of a via of that cut layer towards the edge, past the
# cut's own half width: the metal's half extent across the edge plus that
# metal's spacing. A cut kept off the strip leaves its metals that spacing
# from the notch. Wires are not affected.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

set bottom_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

# Cut layers between the signal routing layers, each with its reach across
# vertical edges (x) and horizontal edges (y), in database units
proc via_reach {tech cut axis} {
  set reach 0
  foreach via [$tech getVias] {
    set cut_half ""
    set metal_reach 0
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$axis eq "x"} {
        set half [expr {max(-[$box xMin], [$box xMax])}]
      } else {
        set half [expr {max(-[$box yMin], [$box yMax])}]
      }
      if {$layer eq $cut} {
        set cut_half $half
      } elseif {[$layer getType] eq "ROUTING"} {
        set metal_reach [expr {max($metal_reach, $half + [$layer getSpacing])}]
      }
    }
    if {$cut_half ne ""} {
      set reach [expr {max($reach, $metal_reach - $cut_half)}]
    }
  }
  return $reach
}

set cuts {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "CUT"} {
    continue
  }
  set below [$layer getLowerLayer]
  set above [$layer getUpperLayer]
  if {$below eq "NULL" || $above eq "NULL"} {
    continue
  }
  if {[$below getRoutingLevel] >= $bottom_level && [$above getRoutingLevel] <= $top_level} {
    lappend cuts [list $layer [via_reach $tech $layer x] [via_reach $tech $layer y]]
  }
}
if {[llength $cuts] == 0} {
  utl::error FLW 380 "no cut layer between $::env(MIN_ROUTING_LAYER) and $::env(MAX_ROUTING_LAYER)"
}

# The notch: obstructions of the lowest signal layer that the outline made,
# found as those that touch the die's bounding box
set notches {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne [$tech findLayer $::env(MIN_ROUTING_LAYER)]} {
    continue
  }
  if {[$box xMax] == [$die xMax] || [$box yMax] == [$die yMax] || [$box xMin] == [$die xMin] || [$box yMin] == [$die yMin]} {
    lappend notches [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $notches] == 0} {
  utl::error FLW 381 "no obstruction of the die outline on $::env(MIN_ROUTING_LAYER)"
}

set strips 0
foreach notch $notches {
  lassign $notch x0 y0 x1 y1
  foreach cut $cuts {
    lassign $cut layer reach_x reach_y
    # West and east edges, where they face the core
    if {$x0 > [$die xMin]} {
      odb::dbObstruction_create $block $layer [expr {$x0 - $reach_x}] [expr {$y0 - $reach_y}] $x0 $y1
      incr strips
    }
    if {$x1 < [$die xMax]} {
      odb::dbObstruction_create $block $layer $x1 [expr {$y0 - $reach_y}] [expr {$x1 + $reach_x}] $y1
      incr strips
    }
    # South and north edges
    if {$y0 > [$die yMin]} {
      odb::dbObstruction_create $block $layer [expr {$x0 - $reach_x}] [expr {$y0 - $reach_y}] $x1 $y0
      incr strips
    }
    if {$y1 < [$die yMax]} {
      odb::dbObstruction_create $block $layer $x0 $y1 [expr {$x1 + $reach_x}] [expr {$y1 + $reach_y}]
      incr strips
    }
  }
}
set reaches [join [lmap cut $cuts {format "%s %d/%d" [[lindex $cut 0] getName] [lindex $cut 1] [lindex $cut 2]}] ", "]
utl::info FLW 382 "via keep-out along [llength $notches] notch obstructions: $strips strips; reach across x/y edges in database units: $reaches"
