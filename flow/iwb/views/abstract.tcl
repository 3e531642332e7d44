# ============================================================================
# abstract.tcl -- LEF abstract and netlist of the routed block
# ============================================================================

# Inputs from the environment: ODB, LEF, NETLIST.

read_db $::env(ODB)

# Blockages cover every layer that the block uses, over its whole area
write_abstract_lef -bloat_occupied_layers $::env(LEF)

# Tap, filler and decap cells carry no logic, so the netlist leaves them out
set physical_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    dict set physical_masters [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical_masters] $::env(NETLIST)
