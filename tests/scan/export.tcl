# ============================================================================
# export.tcl -- netlist and scan chain list of a placed database
# ============================================================================
# Reads ODB and writes NETLIST, the chain list CHAINS (chain, position and
# flop, from the stitch's properties) and STUBS, empty modules for the
# physical-only cells such as tap cells.

read_db $::env(ODB)
set block [ord::get_db_block]

write_verilog $::env(NETLIST)

# Chain list
set chains [open $::env(CHAINS) w]
foreach inst [$block getInsts] {
  set chain [odb::dbIntProperty_find $inst scan_chain]
  if {$chain eq "NULL"} {
    continue
  }
  set position [odb::dbIntProperty_find $inst scan_position]
  puts $chains "[$chain getValue] [$position getValue] [[$inst getMaster] getName] [$inst getName]"
}
close $chains

# Physical-only cells
set stubs [open $::env(STUBS) w]
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $physical} {
    continue
  }
  set signal_count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_count
    }
  }
  if {$signal_count == 0} {
    lappend physical [$master getName]
    puts $stubs "module [$master getName] ();\nendmodule\n"
  }
}
close $stubs
