# ============================================================================
# route.mk -- iwb global and detailed routing settings
# ============================================================================

ROUTE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Signal layers M2 to M7 and the stage margins come from the kit.
export PRE_GLOBAL_ROUTE_TCL = $(ROUTE_DIR)/notch_tracks.tcl
export POST_GLOBAL_ROUTE_TCL = $(ROUTE_DIR)/global_route.tcl
export POST_FINAL_REPORT_TCL = $(ROUTE_DIR)/final_report.tcl
