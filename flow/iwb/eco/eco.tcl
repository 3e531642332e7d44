# ============================================================================
# eco.tcl -- timing ECO on the routed database
# ============================================================================
# Run by `make eco` through the flow's run target, after extract.tcl has
# written the routed database's SPEF. Repairs slew, capacitance, setup and
# hold, routes only the nets whose pins changed, and writes 5_route.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# Parasitics
# Placement estimates come first, so that the resizer estimates the nets
# that it changes. The SPEF read after them replaces the estimates of every
# routed net.
proc read_extracted {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
  }
}
estimate_parasitics -placement
read_extracted

# Constraints against the built tree, as in extract.tcl
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_extracted

# Nets that the detailed route left with violations
# The router can end with a few violations in its last stubborn-tiles
# iteration (two M2 spacing misses of one net beside the notch on
# 521b158). Those nets lose their wires and are routed again from their
# guides, with the repair's nets.
set drc_nets {}
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $drc_report]} {
  utl::error FLW 347 "no detailed route violation report $drc_report"
}
set channel [open $drc_report]
foreach name [regexp -all -inline {net:(\S+)} [read $channel]] {
  if {[string match net:* $name]} {
    continue
  }
  if {[lsearch -exact $drc_nets $name] < 0} {
    lappend drc_nets $name
  }
}
close $channel
utl::info FLW 348 "[llength $drc_nets] nets with detailed route violations: [lrange $drc_nets 0 9]"

# Repair needed
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_worst [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold_worst [expr {1e12 * [sta::worst_slack_cmd min]}]
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
utl::info FLW 332 [format "setup worst %.1f ps, hold worst %.1f ps, %d slew and %d capacitance violations" \
  $setup_worst $hold_worst $slew_misses $capacitance_misses]

if {$setup_worst >= $setup_margin && $hold_worst >= $hold_margin
    && $slew_misses == 0 && $capacitance_misses == 0 && [llength $drc_nets] == 0} {
  utl::info FLW 333 "no repair needed, the routed database passes through"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  exit
}

# Threshold-voltage repair
# A swap of flavour keeps every wire (vt_repair.tcl). When the swaps close
# hold and slew, and setup stays at or above the lower of its figure and
# its margin, the database passes on without routing. The timer's
# worst-slack figure is stale after swaps of database masters, so the
# figures are read from each path group's worst path.
source [file join [file dirname [info script]] vt_repair.tcl]

proc worst_path_slack {delay} {
  set worst 1e30
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  return $worst
}

vt_repair_slew
vt_repair_hold $hold_margin [expr {$setup_margin + 15}] 8
set setup_vt [worst_path_slack max]
set hold_vt [worst_path_slack min]
set slew_vt [sta::max_slew_violation_count]
set capacitance_vt [sta::max_capacitance_violation_count]
utl::info FLW 352 [format "after Vt swaps: setup worst %.1f ps, hold worst %.1f ps, %d slew and %d capacitance violations" \
  $setup_vt $hold_vt $slew_vt $capacitance_vt]
set vt_closed [expr {$hold_vt >= 0 && $setup_vt >= 0 && $setup_vt >= min($setup_worst, $setup_margin)
                     && $slew_vt == 0 && $capacitance_vt == 0}]
if {$vt_closed && [llength $drc_nets] == 0} {
  utl::info FLW 353 "Vt swaps closed the routed database, which passes on without routing"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  exit
}

# Where the swaps closed timing, only the nets with route violations are
# routed again, with no cell changed: with the repair below, the ECO of
# 521b158's database added two cells, stopped at DRT-1231 beside one of
# them and then left 275 violations on the neighbours' nets.
if {$vt_closed} {
  utl::info FLW 346 "Vt swaps closed timing; only the [llength $drc_nets] nets with route violations are routed again"
}

# Swaps only
# With ECO_REPAIR=vt the stage ends here and passes the swapped database on
# with the misses that the swaps leave, for sign-off to judge. The buffer
# repair below needs an incremental detailed route, which has stopped at
# DRT-1231 or ended with violations on unchanged nets (runs/route_0ad1a33.rst).
if {$::env(ECO_REPAIR) eq "vt" && !$vt_closed} {
  utl::warn FLW 354 [format "ECO_REPAIR=vt: the swapped database passes on with setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    $setup_vt $hold_vt $slew_vt $capacitance_vt]
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  exit
}
if {$::env(ECO_REPAIR) ni {buffers vt}} {
  utl::error FLW 355 "ECO_REPAIR is $::env(ECO_REPAIR), neither buffers nor vt"
}

# Parasitics after the swaps
# The swaps went through the database, and the resizer then refuses the
# parasitics that it was given before them (EST-0104 in repair_design).
# The estimates and the SPEF are loaded again, which the swaps keep valid
# since they changed no wire.
estimate_parasitics -placement
read_extracted

# Cells and net pins before the repair
set block [ord::get_db_block]
remove_fillers

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Repair on extracted parasitics
# The resizer notifies the global router of every changed cell, and the
# router's callback needs its incremental mode (without it, the first swap
# stops the session with a segmentation fault in addDirtyNet). The delay
# cells are freed for hold repair alone, as after the clock tree.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
# Slew and capacitance are repaired to 90% of their limits. The incremental
# route changes the neighbours of unchanged nets: on the run of 0ad1a33 it
# took u_inval/kill_domain[4]/D, a 180 um net, from 317.5 to 330.8 ps.
if {!$vt_closed} {
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -verbose
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $hold_margin -verbose
  set_dont_use $::env(HOLD_CELLS)
}

# Legalization of new and resized cells
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[[$inst getMaster] getName] eq [lindex [dict get $cells_before $name] 1]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# New cells keep one free site on each side. A new cell that abuts a kept
# cell can take the access points of that cell's pins, whose nets keep
# their wires until the router rips one up and stops (DRT-1231).
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    lappend new_cells [sta::find_instance [$inst getName]]
  }
}
if {[llength $new_cells] > 0} {
  set_placement_padding -instances $new_cells -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again
# A net is routed again when a cell on it is new, resized or moved, or when
# its pins changed, as where the resizer removed a buffer.
set changed_nets [dict create]
set changes [dict create new 0 resized 0 moved 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    dict incr changes new
  } else {
    lassign [dict get $cells_before $name] location master
    if {$master ne [[$inst getMaster] getName]} {
      dict incr changes resized
    } elseif {$location ne [$inst getLocation]} {
      dict incr changes moved
    } else {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $changed_nets $name]} {
    continue
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed_nets $name $net
  }
}

set edited_nets $changed_nets
foreach name $drc_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set changed_nets $name $net
  }
}

# Neighbours of each changed cell
# A cell placed or resized beside a routed pin can take that pin's access
# points, and the detailed router then stops (DRT-1231) on a net that was
# not changed. The signal nets of every cell within 1 um of a changed cell
# are routed again too. Clock nets keep their wires: the tree is not
# changed by the ECO, and a clock net routed again would lose the tree's
# routing.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {1 * $dbu}]
set buckets [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend buckets [list [expr {[$box xMin] / (5 * $dbu)}] [expr {[$box yMin] / (5 * $dbu)}]] $inst
}
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    lappend changed_cells $inst
  }
}
set neighbour_nets 0
foreach inst $changed_cells {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  for {set bx [expr {$x0 / (5 * $dbu) - 1}]} {$bx <= $x1 / (5 * $dbu)} {incr bx} {
    for {set by [expr {$y0 / (5 * $dbu) - 1}]} {$by <= $y1 / (5 * $dbu)} {incr by} {
      if {![dict exists $buckets [list $bx $by]]} {
        continue
      }
      foreach other [dict get $buckets [list $bx $by]] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
          continue
        }
        if {[[$other getMaster] getType] ne "CORE"} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"
              && ![dict exists $changed_nets [$net getName]]} {
            dict set changed_nets [$net getName] $net
            incr neighbour_nets
          }
        }
      }
    }
  }
}
utl::info FLW 338 "$neighbour_nets nets of neighbouring cells routed again"

foreach net [dict values $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set removed [expr {[dict size $cells_before] + [dict get $changes new] - [llength [$block getInsts]]}]
utl::info FLW 334 [format "cells: %d new, %d resized, %d moved, %d removed; %d nets to route again" \
  [dict get $changes new] [dict get $changes resized] [dict get $changes moved] $removed \
  [dict size $changed_nets]]

# Guides of the nets whose pins stay
# The neighbours' nets keep their guides too: only their wires go.
set kept_guides [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $edited_nets [$net getName]]} {
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  dict set kept_guides [$net getName] $guides
}

# Global routing
# The incremental global route gives the changed nets their guides, and
# every other net gets its own guides back. The detailed router leaves nets
# with wires alone in its first three passes.
global_route -end_incremental

dict for {name guides} $kept_guides {
  set net [$block findNet $name]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach entry $guides {
    lassign $entry layer via_layer box congested jumper connected
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $connected
  }
}

set unguided {}
dict for {name net} $edited_nets {
  if {[$block findNet $name] ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [llength [$net getGuides]] == 0} {
    lappend unguided $name
  }
}
if {[llength $unguided] > 0} {
  utl::error FLW 342 "[llength $unguided] changed nets have no route guides, e.g. [lrange $unguided 0 4]"
}
utl::info FLW 343 "[dict size $edited_nets] changed nets got new guides"

# Record of the changed cells and the database before the route
# Every new, resized or moved cell with its master and place goes to
# 5_4_eco_cells.txt, and the database with its guides to
# 5_4_eco_pre_route.odb, so that a route that ends with violations can be
# read against the cells that the repair changed.
set channel [open $::env(REPORTS_DIR)/5_4_eco_cells.txt w]
puts $channel "# change cell master x_um y_um"
foreach inst $changed_cells {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    set change new
  } elseif {[lindex [dict get $cells_before $name] 1] ne [[$inst getMaster] getName]} {
    set change resized
  } else {
    set change moved
  }
  lassign [$inst getLocation] x y
  puts $channel [format "%s %s %s %.3f %.3f" $change $name [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $channel
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_pre_route.odb

# Non-default rules of kept wires
# The tree's root nets carry the tree builder's non-default rule (double
# spacing). Their wires were routed under it, but a detailed route of the
# loaded database checks the rule against every pin-access shape of those
# nets too, and reports hundreds of spacing violations to the power rails
# on M1 and M2 that it cannot repair: 776 on the run of 0ad1a33, 758 of
# them on clock nets (runs/route_0ad1a33.rst). A net whose wires stay has
# its rule taken off for the route and put back after it.
set ruled_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
    lappend ruled_nets [list $net $rule]
    $net setNonDefaultRule NULL
  }
}
utl::info FLW 344 "[llength $ruled_nets] nets with kept wires routed without their non-default rule"

# Detailed routing
# A pin that still loses its access points stops the router; that pin's
# cell has its signal nets routed again, and the router starts once more.
# The router's messages go to a file of each attempt and then to the log,
# since the error that stops it carries only its code.
# An attempt that ends with violations is followed by one route of every
# signal net from its guides, the clock nets keeping their wires. On the
# first run with gated macros (2f2cedc), 21 hold buffers beside the data
# macros left 325 markers after 64 iterations, and routing the 221 nets
# that the markers named again brought back the same 325: the router's
# repair of a few nets among kept wires did not converge there.
proc destroy_signal_wires {} {
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  return $destroyed
}

set full_route 0
for {set attempt 1} {1} {incr attempt} {
  set router_log $::env(REPORTS_DIR)/5_4_eco_route_$attempt.log
  utl::redirectFileBegin $router_log
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
  utl::redirectFileEnd
  set channel [open $router_log]
  set router_text [read $channel]
  close $channel
  puts $router_text
  if {!$failed} {
    set left [detailed_route_num_drvs]
    if {$left == 0 || $full_route || $attempt >= 4} {
      break
    }
    file copy -force $::env(REPORTS_DIR)/5_4_eco_drc.rpt $::env(REPORTS_DIR)/5_4_eco_drc_$attempt.rpt
    set destroyed [destroy_signal_wires]
    set full_route 1
    utl::warn FLW 345 "detailed routing attempt $attempt left $left violations; every signal net ($destroyed) is routed again from its guides"
    continue
  }
  if {$attempt >= 4 || ![regexp {Pin (\S+) does not have access point} $router_text -> pin_name]} {
    utl::error FLW 339 "detailed routing stopped: $message"
  }
  set pin_iterm [$block findITerm $pin_name]
  if {$pin_iterm eq "NULL"} {
    utl::error FLW 340 "detailed routing stopped at $pin_name, which is not in the database"
  }
  foreach iterm [[$pin_iterm getInst] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::warn FLW 341 "detailed routing attempt $attempt stopped at $pin_name; its cell's nets are routed again"
}
foreach entry $ruled_nets {
  lassign $entry net rule
  $net setNonDefaultRule $rule
}
set violations [detailed_route_num_drvs]
utl::info FLW 335 "detailed routing: $violations violations"
if {$violations > 0} {
  utl::error FLW 336 "$violations routing violations after the ECO, see 5_4_eco_drc.rpt"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 337 "unrouted nets after the ECO"
}

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
