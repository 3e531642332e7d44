# ============================================================================
# post_global_place.tcl -- scan stitch, gates, port buffers and checks
# ============================================================================
# Sourced as POST_GLOBAL_PLACE_TCL. The chains are stitched and the clock
# gates moved first, so that the scan ports' buffers are placed with the
# others and the checks see them.

set place_dir [file dirname [info script]]
source [file join $place_dir .. scan scan_stitch.tcl]
source [file join $place_dir gate_place.tcl]
source [file join $place_dir port_buffers.tcl]
source [file join $place_dir flow_checks.tcl]
