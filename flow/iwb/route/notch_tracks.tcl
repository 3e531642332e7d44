# ============================================================================
# notch_tracks.tcl -- routing tracks too close to the notch for a via
# ============================================================================
# Run by the flow before global routing (PRE_GLOBAL_ROUTE_TCL).
#
# The notch of the die outline is an obstruction on every layer. A track
# that runs along a notch edge, closer to it than a via's reach, can carry
# a wire but no via: on the last M3 track before the notch's west edge,
# 27 nm from it, the M2 enclosure of VIA23 reaches 14 nm towards the edge
# and leaves 13 nm, where M2 needs 18 nm. The global router counted that
# track as the capacity of the gcell column that the edge cuts, 48 nm of a
# 570 nm column, and gave it the vertical run of a net; the detailed router
# had no legal via at either end of the run and ended with the violations
# (runs 521b158 and f3f8bd1).
#
# On each signal routing layer, every track that runs along a notch edge
# that faces the core, and lies closer to the edge than the reach of a via
# on that layer, gets an obstruction. The reach is the largest half extent
# of a via's metal across the edge plus that metal's spacing, over every
# via with a shape on the layer. The obstruction starts one spacing past
# the wire on the nearest track that is kept, so that track stays legal,
# and ends at the notch. The global router then sees no capacity there and
# the detailed router no track.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

set bottom_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

# The reach of a via on the layer across an edge along axis x or y
proc via_reach {tech layer axis} {
  set reach 0
  foreach via [$tech getVias] {
    set on_layer 0
    set via_reach 0
    foreach box [$via getBoxes] {
      set box_layer [$box getTechLayer]
      if {$box_layer eq $layer} {
        set on_layer 1
      }
      if {[$box_layer getType] ne "ROUTING"} {
        continue
      }
      if {$axis eq "x"} {
        set half [expr {max(-[$box xMin], [$box xMax])}]
      } else {
        set half [expr {max(-[$box yMin], [$box yMax])}]
      }
      set via_reach [expr {max($via_reach, $half + [$box_layer getSpacing])}]
    }
    if {$on_layer} {
      set reach [expr {max($reach, $via_reach)}]
    }
  }
  return $reach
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

set summary {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set level [$layer getRoutingLevel]
  if {$level < $bottom_level || $level > $top_level} {
    continue
  }
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    utl::error FLW 383 "no tracks on [$layer getName]"
  }
  set half_width [expr {[$layer getWidth] / 2}]
  set spacing [$layer getSpacing]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  if {$vertical} {
    set tracks [lsort -integer -unique [$grid getGridX]]
    set reach [via_reach $tech $layer x]
  } else {
    set tracks [lsort -integer -unique [$grid getGridY]]
    set reach [via_reach $tech $layer y]
  }
  set blocked 0
  foreach notch $notches {
    lassign $notch x0 y0 x1 y1
    # Edges that run along the layer's direction and face the core, as
    # {edge side low high}: side -1 where the core lies below the edge's
    # coordinate, +1 where it lies above
    set edges {}
    if {$vertical} {
      if {$x0 > [$die xMin]} { lappend edges [list $x0 -1 $y0 $y1] }
      if {$x1 < [$die xMax]} { lappend edges [list $x1 1 $y0 $y1] }
    } else {
      if {$y0 > [$die yMin]} { lappend edges [list $y0 -1 $x0 $x1] }
      if {$y1 < [$die yMax]} { lappend edges [list $y1 1 $x0 $x1] }
    }
    foreach edge $edges {
      lassign $edge at side low high
      # Tracks on the core's side, nearest the edge first
      set near {}
      foreach track $tracks {
        if {($side < 0 && $track < $at) || ($side > 0 && $track > $at)} {
          lappend near $track
        }
      }
      if {$side < 0} {
        set near [lreverse $near]
      }
      set count 0
      set kept ""
      foreach track $near {
        if {abs($at - $track) < $reach} {
          incr count
        } else {
          set kept $track
          break
        }
      }
      if {$count == 0} {
        continue
      }
      if {$kept eq ""} {
        utl::error FLW 384 "[$layer getName]: no track beside the notch edge at $at is far enough from it"
      }
      set from [expr {$kept - $side * ($half_width + $spacing)}]
      lassign [lsort -integer [list $from $at]] near_side far_side
      if {$vertical} {
        odb::dbObstruction_create $block $layer $near_side $low $far_side $high
      } else {
        odb::dbObstruction_create $block $layer $low $near_side $high $far_side
      }
      incr blocked $count
    }
  }
  lappend summary [format "%s %d (reach %d)" [$layer getName] $blocked $reach]
}
utl::info FLW 382 "tracks too close to the notch for a via, blocked per layer: [join $summary {, }]"
