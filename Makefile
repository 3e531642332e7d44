# ============================================================================
# Makefile -- iwb implementation flow
# ============================================================================
# Each stage keeps a hash of its inputs' content under build/flow/stamps and
# runs again only when that hash changes. A stage's hash includes the hash of
# the stage before it, so a change reruns every later stage.

SHELL := /bin/bash

PROJECT_ROOT := $(abspath .)
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7

WORK_HOME := $(PROJECT_ROOT)/build/flow
STAMPS    := $(WORK_HOME)/stamps
KIT_BUILD := $(WORK_HOME)/kit/asap7
RESULTS   := $(WORK_HOME)/results/asap7/iwb/base

FLOW_THREADS  ?= 4
SYNTH_THREADS ?= 8

DESIGN_CONFIG = $(PROJECT_ROOT)/flow/iwb/config.mk
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(WORK_HOME) FLOW_HOME=$(FLOW_HOME)

RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)

# Runs command $(3) for stage $(1) unless the content of files $(2) is unchanged
define stage
	@mkdir -p $(STAMPS)
	@hash=$$(cat $(2) | sha256sum | cut -c1-64); \
	if [ -f $(STAMPS)/$(1) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  start=$$(date +%s); \
	  $(3) && echo "$$hash" > $(STAMPS)/$(1) && \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: kit synth floorplan global_place place place-report scan-flush cts global_route route final \
  ci-flow early clean-flow test ci

# ----------------------------------------------------------------------------
# Kit: cell lists and RC table from the installed ASAP7 kit
# ----------------------------------------------------------------------------

KIT_VTS  = $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/kit/asap7/kit.mk)
KIT_LIBS = $(foreach vt,$(KIT_VTS),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
KIT_PRIMARY_VT = $(patsubst %VT,%,$(firstword $(KIT_VTS)))

KIT_INPUTS = flow/kit/asap7/kit.mk flow/kit/asap7/cell_lists.tcl flow/kit/asap7/layer_rc.tcl \
  $(KIT_LIBS) $(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/setRC.tcl

kit:
	$(call stage,kit,$(KIT_INPUTS), \
	  mkdir -p $(KIT_BUILD) && \
	  KIT_LIBS="$(KIT_LIBS)" PRIMARY_VT=$(KIT_PRIMARY_VT) KIT_BUILD=$(KIT_BUILD) \
	    openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/kit/asap7/cell_lists.tcl \
	    > $(KIT_BUILD)/cell_lists.log 2>&1 && \
	  tclsh flow/kit/asap7/layer_rc.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/setRC.tcl \
	    $(KIT_BUILD)/layer_rc.tcl)

# ----------------------------------------------------------------------------
# Synthesis at the slow corner
# ----------------------------------------------------------------------------

# The SDC read at each stage carries that stage's setup margin.
PLACE_MARGIN = STAGE_SETUP_MARGIN=$(shell sed -n 's/^PLACE_SETUP_MARGIN *= *//p' flow/kit/asap7/kit.mk)

SYNTH_INPUTS = $(STAMPS)/kit design.json $(RTL_FILES) flow/iwb/config.mk flow/iwb/synth.tcl \
  constraints/func.sdc

synth: kit
	$(call stage,synth,$(SYNTH_INPUTS), \
	  $(PLACE_MARGIN) $(ORFS) NUM_CORES=$(SYNTH_THREADS) \
	    do-yosys-canonicalize do-yosys do-1_synth)

# ----------------------------------------------------------------------------
# Floorplan: outline, pins, macros, taps, power grid, scan swap
# ----------------------------------------------------------------------------

FLOORPLAN_INPUTS = $(STAMPS)/synth $(wildcard flow/iwb/floorplan/* flow/iwb/pdn/*) flow/iwb/scan/scan_swap.tcl

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS), \
	  $(PLACE_MARGIN) $(ORFS) NUM_CORES=$(FLOW_THREADS) do-floorplan)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

GLOBAL_PLACE_INPUTS = $(STAMPS)/floorplan $(wildcard flow/iwb/place/*) flow/iwb/scan/scan_stitch.tcl

global_place: floorplan
	$(call stage,global_place,$(GLOBAL_PLACE_INPUTS), \
	  $(PLACE_MARGIN) $(ORFS) NUM_CORES=$(FLOW_THREADS) \
	    do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

place: global_place
	$(call stage,place,$(STAMPS)/global_place, \
	  $(PLACE_MARGIN) $(ORFS) NUM_CORES=$(FLOW_THREADS) \
	    do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

# Figures, worst paths and pictures of the placed design, copied to runs/place
PLACE_REPORT = $(WORK_HOME)/reports/place_report
SLOW_LIBS = $(shell $(ORFS) print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES: //')

place-report: place
	mkdir -p $(PLACE_REPORT) runs/place
	ODB=$(RESULTS)/3_place.odb SDC=$(RESULTS)/3_place.sdc LIB_FILES="$(SLOW_LIBS)" \
	  LAYER_RC=$(KIT_BUILD)/layer_rc.tcl PLATFORM_DIR=$(PLATFORM_DIR) OUT=$(PLACE_REPORT) \
	  $(shell sed -n 's/^export \(M[AI][XN]_[A-Z_]*ROUTING_LAYER\) *= *\(M[0-9]\)/\1=\2/p' flow/kit/asap7/kit.mk) \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -threads $(FLOW_THREADS) \
	  -exit flow/iwb/reports/place_report.tcl > $(PLACE_REPORT)/place_report.log 2>&1
	grep -A12 "Final congestion report" $(PLACE_REPORT)/place_report.log > $(PLACE_REPORT)/overflow.txt
	for picture in layout:560:layout_small layout:900:layout congestion:900:congestion; do \
	  IFS=: read source width target <<< "$$picture"; \
	  klayout -zz -rd SOURCE=$(PLACE_REPORT)/$$source.png -rd TARGET=runs/place/$$target.png \
	    -rd WIDTH=$$width -r flow/iwb/reports/scale_image.py || exit 1; \
	done
	cp $(PLACE_REPORT)/summary.txt $(PLACE_REPORT)/worst_endpoints.txt $(PLACE_REPORT)/overflow.txt runs/place/
	cp $(PLACE_REPORT)/worst_core_path.txt runs/place/

# ----------------------------------------------------------------------------
# Scan: flush every chain of the placed netlist
# ----------------------------------------------------------------------------

# The test also breaks a copy of the netlist, which must fail.
SCAN_FLUSH_ODB ?= $(RESULTS)/3_place.odb

scan-flush: place
	python3 tests/scan/flush.py --odb $(SCAN_FLUSH_ODB) --work build/scan_flush --libs "$(KIT_LIBS)"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The hooks read the SDC again against the built tree, with the clock tree
# stage's margin, and after global routing with the routed stage's margin.
CTS_MARGIN   = STAGE_SETUP_MARGIN=$(shell sed -n 's/^CTS_SETUP_MARGIN *= *//p' flow/kit/asap7/kit.mk)
ROUTE_MARGIN = STAGE_SETUP_MARGIN=$(shell sed -n 's/^ROUTE_SETUP_MARGIN *= *//p' flow/kit/asap7/kit.mk)

CTS_INPUTS = $(STAMPS)/place $(wildcard flow/iwb/cts/*)

cts: place
	$(call stage,cts,$(CTS_INPUTS), \
	  $(CTS_MARGIN) $(ORFS) NUM_CORES=$(FLOW_THREADS) do-cts)

# ----------------------------------------------------------------------------
# Routing, fill, final report and GDS
# ----------------------------------------------------------------------------

GLOBAL_ROUTE_INPUTS = $(STAMPS)/cts flow/iwb/route/route.mk flow/iwb/route/global_route.tcl
FINAL_INPUTS = $(STAMPS)/route flow/iwb/route/pre_final_report.tcl flow/iwb/route/final_report.tcl \
  flow/iwb/reports/clock_report.tcl

global_route: cts
	$(call stage,global_route,$(GLOBAL_ROUTE_INPUTS), \
	  $(ROUTE_MARGIN) $(ORFS) NUM_CORES=$(FLOW_THREADS) do-5_1_grt)

route: global_route
	$(call stage,route,$(STAMPS)/global_route, \
	  $(ROUTE_MARGIN) $(ORFS) NUM_CORES=$(FLOW_THREADS) \
	    do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Settings of the final stage alone stand here rather than in route.mk, so
# that a change to them reruns no routing. The kit has no layout for the
# fakeram SRAMs, so the GDS holds every one of them as an empty cell.
FINAL_SETTINGS = PRE_FINAL_REPORT_TCL=$(PROJECT_ROOT)/flow/iwb/route/pre_final_report.tcl \
  GDS_ALLOW_EMPTY='fake.*'

final: route
	$(call stage,final,$(FINAL_INPUTS), \
	  $(ROUTE_MARGIN) $(ORFS) NUM_CORES=$(FLOW_THREADS) $(FINAL_SETTINGS) do-finish do-gds)

# ----------------------------------------------------------------------------
# Continuous integration: the flow through global placement
# ----------------------------------------------------------------------------

ci-flow: global_place

# Constraints and taps of the placed database, every mode
early: global_place
	signoff run signoff/iwb.toml --early $(RESULTS)/3_3_place_gp.odb --out build/signoff_early

# ----------------------------------------------------------------------------
# Tests: model, unit benches, and sign-off of the sources
# ----------------------------------------------------------------------------

test:
	python3 -m unittest discover model
	tests/unit/run_ordering.sh 2
	tests/unit/run_xlat.sh 1
	signoff run signoff/iwb.toml --only lock,design,bench,mutants --out build/signoff_test

ci: test ci-flow early

include model/murphi/model.mk

clean-flow:
	rm -rf $(WORK_HOME)
