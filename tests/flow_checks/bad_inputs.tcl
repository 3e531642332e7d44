# ============================================================================
# bad_inputs.tcl -- placed database copies that break one target each
# ============================================================================

# Inputs from the environment: PLACED_ODB, DIR. Writes pin_edge.odb,
# keep_out.odb, port_buffer.odb, scan_cut.odb and macro_facing.odb to DIR.

proc read_copy {} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env(PLACED_ODB)
  return [[$db getChip] getBlock]
}

proc write_copy {block name} {
  odb::write_db [[$block getChip] getDb] [file join $::env(DIR) $name.odb]
  utl::info FLW 601 "wrote $name.odb"
}

proc microns {block value} {
  expr {round($value * [$block getDbUnitsPerMicron])}
}

# Pin edge: ing_valid from the notch's west edge to the south edge
set block [read_copy]
set port [$block findBTerm ing_valid]
set old_pin [lindex [$port getBPins] 0]
set layer [[lindex [$old_pin getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $old_pin
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer [microns $block 300.0] 0 [microns $block 300.024] [microns $block 0.24]
$pin setPlacementStatus FIRM
write_copy $block pin_edge

# Keep-out: a tap cell 0.5 um below a data macro
set block [read_copy]
set macro [$block findInst u_data_buf/u_bank1_0/u_mem]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set tap $inst
    break
  }
}
set status [$tap getPlacementStatus]
$tap setPlacementStatus PLACED
$tap setLocation [expr {[[$macro getBBox] xMin] + [microns $block 10.8]}] \
  [expr {[[$macro getBBox] yMin] - [microns $block 0.5] - [[$tap getMaster] getHeight]}]
$tap setPlacementStatus $status
write_copy $block keep_out

# Port buffer: the buffer of s_axil_rdata[0], on the north edge, 30 um south
set block [read_copy]
set buffer [[[[$block findBTerm {s_axil_rdata[0]}] getNet] getFirstOutput] getInst]
set status [$buffer getPlacementStatus]
$buffer setPlacementStatus PLACED
$buffer setLocation [[$buffer getBBox] xMin] [expr {[[$buffer getBBox] yMin] - [microns $block 30.0]}]
$buffer setPlacementStatus $status
write_copy $block port_buffer

# Scan chain: chain 4 cut before position 300
set block [read_copy]
foreach inst [$block getInsts] {
  set chain [odb::dbIntProperty_find $inst scan_chain]
  set position [odb::dbIntProperty_find $inst scan_position]
  if {$chain ne "NULL" && [$chain getValue] == 4 && [$position getValue] == 300} {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect [odb::dbNet_create $block scan_cut]
  }
}
write_copy $block scan_cut

# Macro facing: the east macro of column 0 mirrored, pins to the next column
set block [read_copy]
set macro [$block findInst u_data_buf/u_bank1_0/u_mem]
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
$macro setLocationOrient MY
$macro setPlacementStatus $status
write_copy $block macro_facing
