# ============================================================================
# eco.tcl -- timing ECO on the routed database
# ============================================================================
# Run by `make eco` through the flow's run target. Reads the routed and filled
# database, times it on OpenRCX parasitics at both corners, repairs setup and
# hold, and routes only the nets whose pins changed.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# Constraints against the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Extracted parasitics, one rule set for both corners
proc read_extracted {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc report_corners {label} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    utl::info FLW 330 [format "%s %s: setup worst %.1f ps, total %.1f ps; hold worst %.1f ps, total %.1f ps" \
      $label $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
}

read_extracted 5_4_eco_before
report_corners "before ECO"

set block [ord::get_db_block]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

set setup_worst [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold_worst [expr {1e12 * [sta::worst_slack_cmd min]}]
set slew_misses [sta::max_slew_violation_count]
if {$setup_worst >= $setup_margin && $hold_worst >= $hold_margin && $slew_misses == 0} {
  utl::info FLW 331 "no repair needed"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  exit
}

# Placement before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers

# Repair on extracted parasitics
# New nets have no SPEF entry; the resizer estimates them from placement.
# Routed wires are longer than the estimates that placement repaired for, so
# slew and capacitance are repaired first.
repair_design -verbose
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# Only new and resized cells move in legalization.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [[$inst getMaster] getName] eq [lindex [dict get $before $name] 1]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Nets of new, resized or moved cells lose their wires.
set changed_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [dict values $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 332 "$changed_cells cells new, resized or moved; [dict size $changed_nets] nets to route again"

# Guides of the nets that keep their wires
set kept_guides [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed_nets [$net getName]]} {
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  dict set kept_guides [$net getName] $guides
}

# Route again
# Incremental global routing of a database read from disk rerouted every
# net, and the detailed router then reported about a million violations on
# nets whose wires were kept. The global route here gives the changed nets
# their guides, and every other net gets its own guides back.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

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
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

if {![design_is_routed]} {
  utl::error FLW 333 "unrouted nets after the ECO"
}

read_extracted 5_4_eco_after
report_corners "after ECO"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
