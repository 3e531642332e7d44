# ============================================================================
# flow_checks.tcl -- constraint, macro and supply checks after placement
# ============================================================================
# Sourced after global placement. Stops the flow on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply pin.

set block [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Reading the SDC again reports every name that matches nothing
sta::redirect_string_begin
read_sdc $::env(FLOW_SDC)
check_setup -unconstrained_endpoints -no_clock -no_input_delay -generated_clocks
set messages [sta::redirect_string_end]

foreach line [split $messages "\n"] {
  if {[regexp {not found|no valid objects|unconstrained endpoints|unclocked|missing set_input_delay|generated clock} $line]} {
    lappend failures "constraints: $line"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Inside the core polygon means every corner inside and no polygon corner
# strictly inside the macro.
proc inside_polygon {points x y} {
  set inside 0
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x1 y1
    lassign [lindex $points [expr {($i + 1) % $count}]] x2 y2
    if {$x1 == $x2 && $x == $x1 && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
      return 1
    }
    if {$y1 == $y2 && $y == $y1 && $x >= min($x1, $x2) && $x <= max($x1, $x2)} {
      return 1
    }
    if {$x1 == $x2 && $x < $x1 && $y >= min($y1, $y2) && $y < max($y1, $y2)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

set core_polygon [$block getCoreAreaPolygon]
set polygon_points [$core_polygon getPoints]
set core_points {}
for {set i 0} {$i < [$polygon_points size]} {incr i} {
  set point [$polygon_points get $i]
  lappend core_points [list [$point getX] [$point getY]]
}

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst

  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
  foreach x [list [$box xMin] [$box xMax]] {
    foreach y [list [$box yMin] [$box yMax]] {
      if {![inside_polygon $core_points $x $y]} {
        lappend failures "macro $name reaches outside the core"
      }
    }
  }
  foreach point $core_points {
    lassign $point x y
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      lappend failures "macro $name covers a corner of the core"
    }
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMax] > [$second xMin] && [$second xMax] > [$first xMin]
        && [$first yMax] > [$second yMin] && [$second yMax] > [$first yMin]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Buffers that placement added join the supply rules first
global_connect

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
  puts "FLOW CHECK: $failure"
}
if {[llength $failures]} {
  utl::error FLW 10 "[llength $failures] flow checks failed ($unconnected unconnected supply pins)"
}
utl::info FLW 11 "flow checks passed: constraints, [llength $macros] macros, supplies"
