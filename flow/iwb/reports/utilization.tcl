# ============================================================================
# utilization.tcl -- notched-core utilization against the starting target
# ============================================================================

# Inputs from the environment: FLOORPLAN_ODB, FINAL_ODB, TARGET_PCT, RUN,
# OUT. The floorplan database is judged, the final one is reported beside it.

# Cells and macros over the notched core, in um2 and percent
proc utilization {block} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set margin_x [expr {[$die xMax] - [$core xMax]}]
  set margin_y [expr {[$die yMax] - [$core yMax]}]

  # The notch is the placement blockage in the die's north-east corner
  set notch ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set notch $box
    }
  }
  if {$notch eq ""} {
    error "[$block getName]: no placement blockage over the north-east notch"
  }
  set notch_dx [expr {[$core xMax] - ([$notch xMin] - $margin_x)}]
  set notch_dy [expr {[$core yMax] - ([$notch yMin] - $margin_y)}]
  set core_area [expr {(double([$core dx]) * [$core dy] - double($notch_dx) * $notch_dy) / ($dbu * $dbu)}]

  # Tap, filler and decap cells carry no logic and stay out
  set used_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  if {$cells == 0 || $core_area <= 0.0} {
    error "[$block getName]: no cells or no core area"
  }
  return [list $core_area $used_area [expr {100.0 * $used_area / $core_area}] $cells]
}

read_db $::env(FLOORPLAN_ODB)
lassign [utilization [ord::get_db_block]] core_area used_area floorplan_pct floorplan_cells

set final_db [odb::dbDatabase_create]
odb::read_db $final_db $::env(FINAL_ODB)
lassign [utilization [[$final_db getChip] getBlock]] final_core final_used final_pct final_cells

# Starting utilization is met when the floorplan figure rounds to the target
set target $::env(TARGET_PCT)
set result [expr {abs($floorplan_pct - $target) < 0.5 ? "PASS" : "FAIL"}]

set report [open $::env(OUT) w]
puts $report "Utilization of the notched core"
puts $report [format "%-30s %s" run $::env(RUN)]
puts $report [format "%-30s %s" "databases" "[file tail $::env(FLOORPLAN_ODB)], [file tail $::env(FINAL_ODB)]"]
puts $report [format "%-30s %10.1f" "notched core (um2)" $core_area]
puts $report [format "%-30s %10.1f  (%d instances)" "cells and macros (um2)" $used_area $floorplan_cells]
puts $report [format "%-30s %10.1f" "utilization, floorplan (%)" $floorplan_pct]
puts $report [format "%-30s %10.1f  (%d instances, reported only)" "utilization, final (%)" \
  $final_pct $final_cells]
puts $report [format "%-30s %10.1f  at the floorplan, to the nearest percent" "limit (%)" $target]
puts $report [format "%-30s %s" result $result]
close $report

if {$result ne "PASS"} {
  exit 1
}
