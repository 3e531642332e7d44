# ============================================================================
# kit.mk -- ASAP7 technology set-up shared by every block
# ============================================================================

KIT_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
KIT_BUILD ?= $(PROJECT_ROOT)/build/flow/kit/asap7

export PLATFORM = asap7

# ----------------------------------------------------------------------------
# Threshold voltages
# ----------------------------------------------------------------------------

# LVT is named first: synthesis maps to it, and flops, clock buffers and tie
# cells are LVT. RVT carries the clock gate cell and the hold delay cells;
# timing repair swaps critical cells to SLVT, within 35% of the cells.
export ASAP7_USE_VT = LVT RVT SLVT

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Synthesis maps at the slow corner; the stages after it repair slow and fast.
# Macros have typical-only views, used in every corner. Each mode's SDC reads
# the derates from derates.sdc.
export CORNER  = WC
export CORNERS = slow fast

export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)

# ----------------------------------------------------------------------------
# Macro views
# ----------------------------------------------------------------------------

# The block names its macros in MACROS. The kit has no layout for its SRAM
# views, so the GDS holds each of them as an empty cell.
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export MACRO_LIBS      = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Cell lists, generated from the installed libraries
# ----------------------------------------------------------------------------

# The platform assigns DONT_USE_CELLS after this file, hence override.
# Synthesis maps to the primary Vt alone; the hold cells are freed only by
# hold repair. Clock trees use the BUFx12 class of the clock buffer list.
override export DONT_USE_CELLS = $(file <$(KIT_BUILD)/dont_use.txt)
export SYNTH_DONT_USE_CELLS    = $(file <$(KIT_BUILD)/synth_dont_use.txt)
export CTS_BUF_LIST            = $(filter BUFx12%,$(file <$(KIT_BUILD)/clock_buffers.txt))
export CLOCK_DELAY_CELL        = $(filter BUFx4_%,$(file <$(KIT_BUILD)/clock_buffers.txt))
export HOLD_CELLS              = $(file <$(KIT_BUILD)/hold_cells.txt)
export TIEHI_CELL_AND_PORT     = $(word 1,$(file <$(KIT_BUILD)/tie_cells.txt)) H
export TIELO_CELL_AND_PORT     = $(word 2,$(file <$(KIT_BUILD)/tie_cells.txt)) L

# ----------------------------------------------------------------------------
# Layers and parasitics
# ----------------------------------------------------------------------------

# Signals on M2 to M7; M8 and M9 carry power only.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4


# The table doubles via resistance for the estimates. The final stage puts
# the platform's values back before its extraction.
export LAYER_PARASITICS_FILE = $(KIT_BUILD)/layer_rc.tcl
export KIT_EXTRACTION_RC     = $(KIT_DIR)/extraction_rc.tcl

# ----------------------------------------------------------------------------
# Stage margins
# ----------------------------------------------------------------------------

# Extra setup uncertainty in ps, read by the SDC through STAGE_SETUP_MARGIN.
PLACE_SETUP_MARGIN = 60
CTS_SETUP_MARGIN   = 30
ROUTE_SETUP_MARGIN = 0

export HOLD_SLACK_MARGIN = 5

# Design-rule repair before routing aims 20% inside the slew and
# capacitance limits: routed slews came out up to 3% over the limit where
# placement estimates had met it.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20
