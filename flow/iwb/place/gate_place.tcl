# ============================================================================
# gate_place.tcl -- clock gates moved to the centre of their registers
# ============================================================================
# Sourced after global placement. The tree builder moves each clock gate to
# the centre of the pins that its gated clock drives, 20 to 95 um from where
# placement left it (a71667b), which lengthened the enable nets by 4 to 6 fF
# after the tree and slowed their drivers by 11 to 25 ps that placement
# never saw. The gates are moved there now, so that design repair and the
# placement timing see the enable wires as the tree leaves them.

set block [ord::get_db_block]
set moved 0
set distance 0.0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 - [$box getDX] / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 - [$box getDY] / 2}]
  set distance [expr {$distance + abs($x - [$box xMin]) + abs($y - [$box yMin])}]
  $inst setLocation $x $y
  incr moved
}
utl::info FLW 306 [format "%d clock gates moved to the centre of their gated pins, %.1f um on average" \
  $moved [expr {$moved ? [ord::dbu_to_microns [expr {round($distance / $moved)}]] : 0.0}]]
