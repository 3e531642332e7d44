# ============================================================================
# pre_final_report.tcl -- notch obstructions released before the final DEF
# ============================================================================
# Sourced as PRE_FINAL_REPORT_TCL.

# A notched die area comes with system-reserved obstructions over the notch
# on every layer. The stock final report deletes every routing obstruction
# before it writes the DEF and stops on those (ODB-1111), so they are marked
# as ordinary obstructions here. The DEF's die area polygon still leaves the
# notch out.
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[$obstruction isSystemReserved]} {
    $obstruction setIsSystemReserved 0
  }
}

# Physical via resistance for extraction
# The kit's table doubles via resistance so that global-route estimates
# match extraction. OpenRCX takes via resistance from the same layers, so
# the platform's values are put back before the final extraction.
set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $platform_rc] "\n"] {
  if {[string match "set_layer_rc -via *" $line]} {
    eval $line
  }
}
close $platform_rc
