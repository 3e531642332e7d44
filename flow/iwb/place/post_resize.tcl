# ============================================================================
# post_resize.tcl -- hold repair of port and SRAM inputs at placement
# ============================================================================
# Sourced as POST_RESIZE_TCL, after design repair and before legalization.
#
# Every input port has a minimum input delay of 0 ps against the registers'
# mean clock arrival, and the SRAM views ask 50 ps of hold at every corner,
# so the paths from the ports and into the SRAMs need hold cells whatever
# the tree. Repaired only after the tree, those cells took 80 to 143 ps of
# setup slack that placement never saw. They are inserted here, against
# the placement constraints, so that placement and its repair time them.
# Paths between standard-cell registers are left to the repair after the
# tree: their hold need is the tree's skew, and the scan links among them
# are stitched again after the tree.

set flops {}
foreach cell [all_registers -cells] {
  if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    lappend flops $cell
  }
}
set register_clocks [all_registers -clock_pins]
set_false_path -hold -from $register_clocks -to $flops
utl::info FLW 330 "hold repair at placement: paths between [llength $flops] registers left to the tree"

# Hold is repaired on the kit's hold estimate, the Steiner length without
# the detour factor of setup. As after the tree, only the kit's narrowest
# hold cell is freed: with the whole list, repair takes HB4xp67 on every
# path, and with the port hold estimate of the SDC that put 155 ps of
# setup on the paths from m_axi_awready for about 20 ps of hold at FF.
set hold_cell [lindex [lsort -command {apply {{a b} {
  expr {[[[ord::get_db] findMaster $a] getWidth] - [[[ord::get_db] findMaster $b] getWidth]}
}}} $::env(HOLD_CELLS)] 0]
set_wire_rc {*}$::kit_hold_wire_rc
estimate_parasitics -placement
unset_dont_use $hold_cell
repair_timing -hold -hold_margin $::env(PLACE_HOLD_SLACK_MARGIN) -verbose
set_dont_use $hold_cell
set_wire_rc {*}$::kit_setup_wire_rc
estimate_parasitics -placement
