# ============================================================================
# constraints.tcl -- functional-mode SDC of the routed block
# ============================================================================

# Inputs from the environment: ODB, SPEF, SDC, LIB_FILES (slow corner), OUT.
# The sign-off constraints are read on the built tree with extracted
# parasitics, so that each port delay names its reference register.

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(OUT)
