# ============================================================================
# config.mk -- iwb block settings for OpenROAD-flow-scripts
# ============================================================================

BLOCK_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(BLOCK_DIR)/../..)

export DESIGN_NAME     = iwb
export DESIGN_NICKNAME = iwb

include $(PROJECT_ROOT)/flow/kit/asap7/kit.mk

# ----------------------------------------------------------------------------
# RTL and constraints
# ----------------------------------------------------------------------------

# Source list from design.json; macro simulation models stay out of synthesis
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))" 2>/dev/null)
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(filter-out rtl/macro_models/%,$(RTL_FILES)))

export SDC_FILE               = $(PROJECT_ROOT)/constraints/func.sdc
export FLOW_SDC               = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1176

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit adds their LEF and Liberty views.
MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeregfile_128x64

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_SCRIPT            = $(BLOCK_DIR)/synth.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ----------------------------------------------------------------------------
# Floorplan, pins, macro placement and power grid
# ----------------------------------------------------------------------------

# The outline (DIE_AREA, CORE_AREA) stands in floorplan/outline.mk.
FLOORPLAN_DIR = $(BLOCK_DIR)/floorplan
-include $(FLOORPLAN_DIR)/outline.mk

export FOOTPRINT_TCL       = $(FLOORPLAN_DIR)/floorplan.tcl
export IO_CONSTRAINTS      = $(FLOORPLAN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export PDN_TCL             = $(BLOCK_DIR)/pdn/pdn.tcl

# ----------------------------------------------------------------------------
# Scan and placement
# ----------------------------------------------------------------------------

export POST_FLOORPLAN_TCL     = $(BLOCK_DIR)/scan/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL  = $(BLOCK_DIR)/place/post_global_place.tcl
export POST_RESIZE_TCL        = $(BLOCK_DIR)/place/post_resize.tcl

# The flow clears HOLD_SLACK_MARGIN in the placement steps
export PLACE_HOLD_SLACK_MARGIN = $(HOLD_SLACK_MARGIN)

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------

# Their settings stand beside their hooks, so that a change to them reruns
# the flow from the clock tree on, not from synthesis.
include $(BLOCK_DIR)/cts/cts.mk
include $(BLOCK_DIR)/route/route.mk
