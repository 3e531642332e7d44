# ============================================================================
# abstract.tcl -- LEF abstract and netlist of the routed block
# ============================================================================

# Inputs from the environment: ODB, LEF, NETLIST.

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Blockages cover every layer that the block uses, over its whole area
write_abstract_lef -bloat_occupied_layers $::env(LEF)

# Notched outline as rectangles
# The notch is the bounding box's corner that is no vertex of the die
# polygon, up to the polygon's vertex inside the bounding box.
set die [$block getDieArea]
set corners [list [$die xMin] [$die yMin] [$die xMax] [$die yMin] \
  [$die xMin] [$die yMax] [$die xMax] [$die yMax]]
set points [[$block getDieAreaPolygon] getPoints]
set vertices {}
set inner {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend vertices [list [$point x] [$point y]]
  if {[$point x] > [$die xMin] && [$point x] < [$die xMax]
      && [$point y] > [$die yMin] && [$point y] < [$die yMax]} {
    set inner [list [$point x] [$point y]]
  }
}
set outline [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {$inner ne ""} {
  foreach {x y} $corners {
    if {[list $x $y] ni $vertices} {
      lassign $inner inner_x inner_y
      set notch [odb::newSetFromRect [expr {min($x, $inner_x)}] [expr {min($y, $inner_y)}] \
        [expr {max($x, $inner_x)}] [expr {max($y, $inner_y)}]]
      set outline [odb::subtractSet $outline $notch]
    }
  }
}
set outline_rects [lmap rect [odb::getRectangles $outline] {
  format "     RECT  %g %g %g %g ;" [expr {double([$rect xMin]) / $dbu}] [expr {double([$rect yMin]) / $dbu}] \
    [expr {double([$rect xMax]) / $dbu}] [expr {double([$rect yMax]) / $dbu}]
}]

# Blockages over the notched outline only
# write_abstract_lef covers the die's bounding box, the notch included, which
# would keep the neighbouring block out of the notch. Each covering rectangle
# is replaced by the rectangles of the notched outline.
set channel [open $::env(LEF)]
set lines [split [read $channel] "\n"]
close $channel
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set replaced 0
set channel [open $::env(LEF) w]
foreach line $lines {
  if {[regexp {^\s+RECT\s+0 0 (\S+) (\S+) ;$} $line -> right top]
      && abs($right - $width) < 1e-6 && abs($top - $height) < 1e-6} {
    puts $channel [join $outline_rects "\n"]
    incr replaced
    continue
  }
  puts $channel $line
}
close $channel
if {$replaced == 0} {
  error "$::env(LEF): no blockage over the bounding box to replace"
}
utl::info FLW 330 "LEF abstract: $replaced blockages cut to [llength $outline_rects] rectangles of the outline"

# Tap, filler and decap cells carry no logic, so the netlist leaves them out
set physical_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    dict set physical_masters [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical_masters] $::env(NETLIST)
