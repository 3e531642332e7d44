# ============================================================================
# port_buffers.tcl -- each port's buffer on the rows at its pin
# ============================================================================
# Sourced after global placement and the scan stitch. Timing-driven global
# placement leaves a port's buffer near the logic that it serves, up to
# 150 um from the pin, and the port net then carries that wire: a Liberty
# model of the block gives an output the delay of a lumped load and leaves
# out the wire's resistance, and a top's driver sees the wire at an input.
# Each signal port's buffer is therefore placed on the free site nearest
# its pin, and legalization later moves it by a site or a row at most. The
# port net is kept from the resizer, which would otherwise remove the buffer
# or add cells on the port net, and it buffers the long net inside the block
# instead. The buffer itself stays open to sizing: a buffer kept from the
# resizer stops repair_design, which cannot insert a buffer in front of its
# input (RSZ-3006).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# The buffer of a port: an input's one load, an output's driver when it
# drives the port alone. Constant outputs are driven by a tie cell, inputs
# that the design does not read have no load, and clock inputs start their
# trees; none of them has a buffer.
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set port_buffers {}
set tied {}
set unloaded {}
foreach port [$block getBTerms] {
  set name [$port getName]
  set net [$port getNet]
  if {[$port getSigType] in {POWER GROUND} || $name in $clock_ports} {
    continue
  }
  if {$net eq "NULL"} {
    utl::error FLW 120 "port $name has no net"
  }
  set cells {}
  foreach iterm [$net getITerms] {
    lappend cells [list [$iterm getInst] [expr {[$iterm isOutputSignal] ? "driver" : "load"}]]
  }
  if {[$port getIoType] eq "INPUT" && [llength $cells] == 0} {
    lappend unloaded $name
    continue
  }
  if {[llength $cells] == 1} {
    lassign [lindex $cells 0] inst role
    set master [[$inst getMaster] getName]
    set expected [expr {[$port getIoType] eq "INPUT" ? "load" : "driver"}]
    if {$role eq "driver" && [string match TIE* $master]} {
      lappend tied $name
      continue
    }
    if {$role eq $expected && [string match BUF* $master]} {
      lappend port_buffers [list $port $inst]
      continue
    }
  }
  utl::error FLW 121 "port $name: [llength $cells] cells on net [$net getName], not one buffer"
}

# Every port buffer is the cell that buffer_ports and the scan stitch
# insert. Placement's repair left larger buffers on some port nets, up to
# 1.2 um wide; at the pins they would crowd the rows beside each other, and
# at an output the buffer drives only the pin and the top's load. They are
# swapped, and repair buffers the nets inside the block that an input's
# buffer now drives.
set port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set swapped 0
foreach entry $port_buffers {
  lassign $entry port inst
  if {[$inst getMaster] ne $port_master} {
    $inst swapMaster $port_master
    incr swapped
  }
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Rows as {y x_min x_max site_width orient} by their y, and the spans that
# fixed cells (the taps) take at each y
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]

set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Lower-left x nearest x0, within reach of it, at which width fits in a row
# between the spans taken, or "" if none does
proc free_x {row width x0 reach spans} {
  lassign $row y x_min x_max site
  set x_min [expr {max($x_min, $x_min + int(ceil(double($x0 - $reach - $x_min) / $site)) * $site)}]
  set x_max [expr {min($x_max, $x0 + $width + $reach)}]
  set spans [lmap span $spans {
    if {[lindex $span 1] <= $x_min || [lindex $span 0] >= $x_max} continue
    set span
  }]
  set candidates [list [expr {$x_min + round(double($x0 - $x_min) / $site) * $site}]]
  foreach span $spans {
    lassign $span left right
    lappend candidates [expr {$x_min + int(floor(double($left - $width - $x_min) / $site)) * $site}]
    lappend candidates [expr {$x_min + int(ceil(double($right - $x_min) / $site)) * $site}]
  }
  set best ""
  foreach x $candidates {
    if {$x < $x_min || $x + $width > $x_max} {
      continue
    }
    set clear 1
    foreach span $spans {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set clear 0
        break
      }
    }
    if {$clear && ($best eq "" || abs($x - $x0) < abs($best - $x0))} {
      set best $x
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Placement at the pins
# ----------------------------------------------------------------------------

# Target: the point of the core nearest the pin's centre, found on the core
# polygon's edges, so that pins on the notch's edges are served from the
# core beside them
set core_points {}
set vector [[$block getCoreAreaPolygon] getPoints]
for {set index 0} {$index < [$vector size]} {incr index} {
  set point [$vector get $index]
  lappend core_points [list [$point getX] [$point getY]]
}

proc nearest_core_point {x y points} {
  set best ""
  set best_distance Inf
  foreach from $points to [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $from x1 y1
    lassign $to x2 y2
    set px [expr {max(min($x1, $x2), min(max($x1, $x2), $x))}]
    set py [expr {max(min($y1, $y2), min(max($y1, $y2), $y))}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best [list $px $py]
      set best_distance $distance
    }
  }
  return $best
}

# Each buffer takes the free site that puts its centre nearest the target,
# searching the rows within 20 um of it
set search [expr {20 * $dbu}]
set farthest 0.0
foreach entry $port_buffers {
  lassign $entry port inst
  set pin [$port getBBox]
  lassign [nearest_core_point [expr {([$pin xMin] + [$pin xMax]) / 2}] \
    [expr {([$pin yMin] + [$pin yMax]) / 2}] $core_points] target_x target_y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]

  set best ""
  set best_cost Inf
  set first [expr {max(0, [lsearch -sorted -integer -bisect $row_ys [expr {$target_y - $search}]])}]
  foreach y [lrange $row_ys $first end] {
    set dy [expr {abs($y + $height / 2.0 - $target_y)}]
    if {$y > $target_y + $search} {
      break
    }
    if {$dy > $search || $dy >= $best_cost} {
      continue
    }
    set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    foreach row [dict get $rows $y] {
      set x [free_x $row $width [expr {$target_x - $width / 2}] $search $spans]
      if {$x eq ""} {
        continue
      }
      set cost [expr {abs($x + $width / 2.0 - $target_x) + $dy}]
      if {$cost < $best_cost} {
        set best [list $x $y [lindex $row 4]]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 122 "no free site within 20 um of the pin of [$port getName]"
  }

  lassign $best x y orient
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  [$port getNet] setDoNotTouch 1
  dict lappend taken $y [list $x [expr {$x + $width}]]

  set reach [expr {(abs($x + $width / 2.0 - ([$pin xMin] + [$pin xMax]) / 2.0)
    + abs($y + $height / 2.0 - ([$pin yMin] + [$pin yMax]) / 2.0)) / $dbu}]
  set farthest [expr {max($farthest, $reach)}]
}

utl::info FLW 123 [format "%d port buffers placed at their pins, the farthest %.2f um from its pin\
  (cell centre), %d buffers swapped to %s; %d outputs tied, %d inputs without a load" \
  [llength $port_buffers] $farthest $swapped [$port_master getName] [llength $tied] [llength $unloaded]]
