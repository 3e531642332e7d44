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

.PHONY: kit synth floorplan global_place place place-report scan-flush scan-flush-placed cts global_route route eco final \
  ci-flow early clean-flow test ci measure measure-negative views kit-check kit-check-negative \
  flow-checks flow-checks-negative reset-xcheck reset-xcheck-negative reset-xcheck-netlist \
  views-check views-check-negative macro-clocks macro-clocks-negative

# ----------------------------------------------------------------------------
# Kit: cell lists, RC table and stage margins of the installed ASAP7 kit
# ----------------------------------------------------------------------------

include flow/kit/asap7/build.mk

# No file of the kit may name the block. The negative run checks copies of
# the kit, each with one bad file added, and passes only when every copy
# fails the check with its planted name.
KIT_CHECK = python3 tests/kit/kit_check.py design.json
KIT_CHECK_COPIES = $(WORK_HOME)/kit_check

kit-check:
	$(KIT_CHECK) flow/kit

kit-check-negative:
	@rm -rf $(KIT_CHECK_COPIES) && mkdir -p $(KIT_CHECK_COPIES)
	@for case in design_name.mk:iwb instance_name.tcl:u_tags; do \
	  IFS=: read file name <<< "$$case"; \
	  copy=$(KIT_CHECK_COPIES)/$${file%.*}; \
	  cp -a flow/kit $$copy && cp tests/cases/kit/$$file $$copy/asap7/ || exit 1; \
	  $(KIT_CHECK) $$copy > $$copy.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "$$file:[0-9]*: $$name$$" $$copy.log; then \
	    echo "kit check with $$file: exit status 1, $$name found, failed as it must"; \
	  else \
	    echo "kit check with $$file: exit status $$status, $$name not reported"; cat $$copy.log; exit 1; \
	  fi; \
	done

# ----------------------------------------------------------------------------
# Synthesis at the slow corner
# ----------------------------------------------------------------------------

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

# Distance from each port's pin to its driver or farthest load, on the
# placed database with the placement estimate, or on PORT_NETS_ODB with
# PORT_NETS_SPEF. PORT_NETS_RECORD, when given, receives a copy of the report.
PORT_NETS          = $(WORK_HOME)/reports/port_nets
PORT_NETS_ODB     ?= $(RESULTS)/3_place.odb
PORT_NETS_SPEF    ?=
PORT_NETS_RUN     ?= commit $(shell git rev-parse --short HEAD)
PORT_NETS_DEPENDS  = $(if $(filter command line,$(origin RESULTS) $(origin PORT_NETS_ODB)),kit,place)
.PHONY: port-nets

port-nets: $(PORT_NETS_DEPENDS)
	@mkdir -p $(PORT_NETS)
	@rm -f $(PORT_NETS)/port_nets.txt
	@ODB=$(PORT_NETS_ODB) SPEF=$(PORT_NETS_SPEF) LAYER_RC=$(KIT_BUILD)/layer_rc.tcl LIB_FILES="$(SLOW_LIBS)" \
	  COUNT=30 RUN="$(PORT_NETS_RUN)" OUT=$(PORT_NETS)/port_nets.txt DETAIL=$(PORT_NETS)/port_nets_all.txt \
	  $(OPENROAD) flow/iwb/reports/port_nets.tcl > $(PORT_NETS)/port_nets.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || [ ! -s $(PORT_NETS)/port_nets.txt ]; then \
	  echo "port nets: no report, exit status $$status"; tail -n 3 $(PORT_NETS)/port_nets.log; exit 1; \
	fi
	@cat $(PORT_NETS)/port_nets.txt
	@if [ -n "$(PORT_NETS_RECORD)" ]; then cp $(PORT_NETS)/port_nets.txt $(PORT_NETS_RECORD); fi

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
CTS_INPUTS = $(STAMPS)/place $(wildcard flow/iwb/cts/*) flow/iwb/scan/scan_order.tcl

cts: place
	$(call stage,cts,$(CTS_INPUTS), \
	  $(CTS_MARGIN) $(ORFS) NUM_CORES=$(FLOW_THREADS) do-cts)

# ----------------------------------------------------------------------------
# Routing, fill, final report and GDS
# ----------------------------------------------------------------------------

GLOBAL_ROUTE_INPUTS = $(STAMPS)/cts flow/iwb/route/route.mk flow/iwb/route/global_route.tcl \
  flow/iwb/route/notch_tracks.tcl
FINAL_INPUTS = $(STAMPS)/eco flow/iwb/route/pre_final_report.tcl \
  flow/iwb/route/final_report.tcl flow/iwb/reports/clock_report.tcl

global_route: cts
	$(call stage,global_route,$(GLOBAL_ROUTE_INPUTS), \
	  $(ROUTE_MARGIN) $(ORFS) NUM_CORES=$(FLOW_THREADS) do-5_1_grt)

route: global_route
	$(call stage,route,$(STAMPS)/global_route, \
	  $(ROUTE_MARGIN) $(ORFS) NUM_CORES=$(FLOW_THREADS) \
	    do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Timing ECO on the routed database: extraction of 5_3_fillcell.odb, repair
# and routing of the changed nets to 5_route.odb, which the final stage
# reads, and extraction of the result. Each extraction has a session of its
# own (see flow/iwb/eco/extract.tcl). The margins cover the difference
# between the flow's timing and sign-off's.
# ECO_REPAIR=vt stops the stage after its threshold-voltage swaps; the
# default, buffers, goes on to buffer repair and an incremental route. The
# choice is kept in a file among the stage's inputs, so that changing it
# reruns the stage.
ECO_REPAIR   ?= buffers
ECO_SETTING   = $(WORK_HOME)/eco_repair.txt
$(shell mkdir -p $(WORK_HOME) && [ "$$(cat $(ECO_SETTING) 2>/dev/null)" = "$(ECO_REPAIR)" ] || echo $(ECO_REPAIR) > $(ECO_SETTING))
ECO_DIR       = $(PROJECT_ROOT)/flow/iwb/eco
ECO_INPUTS    = $(STAMPS)/route $(wildcard flow/iwb/eco/*) $(ECO_SETTING)
ECO_EXTRACT   = $(ROUTE_MARGIN) $(ORFS) NUM_CORES=$(FLOW_THREADS) ECO_SDC=5_route.sdc \
  RUN_SCRIPT=$(ECO_DIR)/extract.tcl run
ROUTE_THREADS ?= $(FLOW_THREADS)

eco: route
	$(call stage,eco,$(ECO_INPUTS), \
	  $(ECO_EXTRACT) ECO_ODB=5_3_fillcell.odb ECO_SPEF=5_4_eco_before.spef ECO_LABEL=before \
	    ECO_REPORT=5_4_eco_before RUN_LOG_NAME_STEM=5_4_eco_before && \
	  $(ROUTE_MARGIN) $(ORFS) NUM_CORES=$(ROUTE_THREADS) ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=5 \
	    ECO_REPAIR=$(ECO_REPAIR) RUN_SCRIPT=$(ECO_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run && \
	  $(ECO_EXTRACT) ECO_ODB=5_route.odb ECO_SPEF=5_4_eco_after.spef ECO_LABEL=after \
	    ECO_REPORT=5_4_eco_after RUN_LOG_NAME_STEM=5_4_eco_after)

# Settings of the final stage alone stand here rather than in route.mk, so
# that a change to them reruns no routing.
FINAL_SETTINGS = PRE_FINAL_REPORT_TCL=$(PROJECT_ROOT)/flow/iwb/route/pre_final_report.tcl

final: eco
	$(call stage,final,$(FINAL_INPUTS), \
	  $(ROUTE_MARGIN) $(ORFS) NUM_CORES=$(FLOW_THREADS) $(FINAL_SETTINGS) do-finish do-gds)

# ----------------------------------------------------------------------------
# Measurements of the specification's targets
# ----------------------------------------------------------------------------

# The scripts read the flow's results, or another run's when RESULTS is
# given on the command line; that run is then not rebuilt here. With
# LATE_STAGE=grt (see measure-margins) the flow runs only to the global
# route. MEASURE_RUN names the run in each report.
LATE_STAGE ?= route
MEASURE_DEPENDS = $(if $(filter command line,$(origin RESULTS)),kit,$(if $(filter grt,$(LATE_STAGE)),global_route,final))
MEASURE_RUN ?= commit $(shell git rev-parse --short HEAD)
MEASURE = $(WORK_HOME)/reports/measure
OPENROAD = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
FAST_LIBS = $(shell $(ORFS) print-FAST_LIB_FILES | sed 's/^FAST_LIB_FILES: //')

# The specification's limits
UTILIZATION_TARGET_PCT = 52
SLVT_LIMIT_PCT         = 35
TREE_OFFSET_LIMIT_PS   = 30
DELAY_LIMIT_PCT        = 8
CAPACITANCE_LIMIT_PCT  = 10
CAPACITANCE_SHARE_PCT  = 90
WORST_COUNT            = 1000
LONG_NET_UM            = 50

# Runs command $(2), which writes report $(1).txt and detail $(3), and
# copies them (or, if it wrote no report, the end of its log) to
# runs/measure, keeping the command's exit status
define measure
	@mkdir -p $(MEASURE) runs/measure
	@rm -f $(MEASURE)/$(1).txt $(3)
	@$(2) > $(MEASURE)/$(1).log 2>&1; status=$$?; \
	if [ -s $(MEASURE)/$(1).txt ]; then cp $(MEASURE)/$(1).txt $(3) runs/measure/; \
	else { echo "$(1): no report, exit status $$status"; tail -n 3 $(MEASURE)/$(1).log; } > runs/measure/$(1).txt; fi; \
	cat runs/measure/$(1).txt; exit $$status
endef

MEASURE_TARGETS = measure-utilization measure-vt measure-clocks measure-rc measure-margins measure-hold \
  measure-loss
MEASURE_REPORTS = utilization vt_share clock_tree rc_correlation stage_margins hold_cells
.PHONY: $(MEASURE_TARGETS) measure-slack-place measure-slack-cts measure-slack-grt measure-slack-route measure-rc-sessions \
  measure-loss-paths measure-loss-negative

# Every script runs, and the target fails if any of them failed. A report
# whose sessions failed before it is replaced by a line that says so, so
# that no earlier report stays in runs/measure.
measure: $(MEASURE_DEPENDS)
	@for report in $(MEASURE_REPORTS); do rm -f runs/measure/$$report.txt; done
	@$(MAKE) --no-print-directory -k $(MEASURE_TARGETS); status=$$?; \
	for report in $(MEASURE_REPORTS); do [ -f runs/measure/$$report.txt ] || \
	  echo "$$report: not measured, a session before it failed" > runs/measure/$$report.txt; done; \
	exit $$status

measure-utilization: $(MEASURE_DEPENDS)
	$(call measure,utilization, \
	  FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb FINAL_ODB=$(RESULTS)/6_final.odb \
	  TARGET_PCT=$(UTILIZATION_TARGET_PCT) RUN="$(MEASURE_RUN)" OUT=$(MEASURE)/utilization.txt \
	  $(OPENROAD) flow/iwb/reports/utilization.tcl)

measure-vt: $(MEASURE_DEPENDS)
	$(call measure,vt_share, \
	  ODB=$(RESULTS)/6_final.odb SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) RUN="$(MEASURE_RUN)" \
	  OUT=$(MEASURE)/vt_share.txt $(OPENROAD) flow/iwb/reports/vt_share.tcl)

# Clock-net wire capacitance at the global route against extraction, by
# non-default rule; CLOCK_WIRES_RECORD, when given, receives a copy
CLOCK_WIRES        = $(WORK_HOME)/reports/clock_wires
CLOCK_WIRES_RECORD ?=
.PHONY: clock-wires

clock-wires: $(MEASURE_DEPENDS)
	@mkdir -p $(CLOCK_WIRES)
	@rm -f $(CLOCK_WIRES)/clock_wires.txt
	STAGE=grt ODB=$(RESULTS)/5_1_grt.odb LIB_FILES="$(SLOW_LIBS)" LAYER_RC=$(KIT_BUILD)/layer_rc.tcl \
	  OUT=$(CLOCK_WIRES)/grt.txt $(OPENROAD) flow/iwb/reports/clock_wires.tcl > $(CLOCK_WIRES)/grt.log 2>&1
	STAGE=route ODB=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef LIB_FILES="$(SLOW_LIBS)" \
	  OUT=$(CLOCK_WIRES)/route.txt $(OPENROAD) flow/iwb/reports/clock_wires.tcl > $(CLOCK_WIRES)/route.log 2>&1
	python3 flow/iwb/reports/clock_wires_compare.py $(CLOCK_WIRES)/grt.txt $(CLOCK_WIRES)/route.txt \
	  "$(MEASURE_RUN)" $(CLOCK_WIRES)/clock_wires.txt
	@if [ -n "$(CLOCK_WIRES_RECORD)" ]; then cp $(CLOCK_WIRES)/clock_wires.txt $(CLOCK_WIRES_RECORD); fi

# Hold cells by cause, on the global-route database, where hold repair ends
measure-hold: $(MEASURE_DEPENDS)
	$(call measure,hold_cells, \
	  ODB=$(RESULTS)/5_1_grt.odb RUN="$(MEASURE_RUN)" OUT=$(MEASURE)/hold_cells.txt \
	  $(OPENROAD) flow/iwb/reports/hold_cells.tcl)

# Scan links by clock relation at the global route, with the stage that
# inserted each of their hold cells; a report, not a target of the
# specification, so make measure does not run it
.PHONY: measure-scan-links

measure-scan-links: $(MEASURE_DEPENDS)
	$(call measure,scan_links, \
	  ODB=$(RESULTS)/5_1_grt.odb PLACE_ODB=$(RESULTS)/3_place.odb CTS_ODB=$(RESULTS)/4_cts.odb \
	  SDC=constraints/func.sdc SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" \
	  LAYER_RC=$(KIT_BUILD)/layer_rc.tcl RUN="$(MEASURE_RUN)" OUT=$(MEASURE)/scan_links.txt \
	  DETAIL=$(MEASURE)/scan_links_detail.txt $(OPENROAD) flow/iwb/reports/scan_links.tcl, \
	  $(MEASURE)/scan_links_detail.txt)

# Clock report per corner, the limit applied to the offset between the trees
CLOCK_TREE = ODB=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef SDC=constraints/func.sdc \
  CORNERS="$(KIT_CORNERS)" SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" RUN="$(MEASURE_RUN)"

measure-clocks: $(MEASURE_DEPENDS)
	$(call measure,clock_tree, \
	  $(CLOCK_TREE) OFFSET_LIMIT_PS=$(TREE_OFFSET_LIMIT_PS) OUT=$(MEASURE)/clock_tree.txt \
	  DETAIL=$(MEASURE)/clock_tree_detail.txt $(OPENROAD) flow/iwb/reports/clock_tree.tcl, \
	  $(MEASURE)/clock_tree_detail.txt)

# Macro clock pins: each behind its own x8 gate on the SRAM branch, with a
# transition within 60 ps at the slow corner (sign-off leaves macro clock
# pins out of its clock-pin limit). On the final database with its
# extracted parasitics, or MACRO_CLOCKS_ODB= with the placement estimate.
MACRO_CLOCKS = $(WORK_HOME)/reports/macro_clocks
MACRO_CLOCKS_ODB ?= $(RESULTS)/6_final.odb
MACRO_CLOCKS_SPEF ?= $(if $(filter $(RESULTS)/6_final.odb,$(MACRO_CLOCKS_ODB)),$(RESULTS)/6_final.spef,)
MACRO_CLOCKS_SESSION = ODB=$(MACRO_CLOCKS_ODB) SPEF=$(MACRO_CLOCKS_SPEF) SDC=constraints/func.sdc \
  LIB_FILES="$(SLOW_LIBS)" LAYER_RC=$(KIT_BUILD)/layer_rc.tcl BAR_PS=60 GATE_MASTER=ICGx8DC_ASAP7_75t_L \
  RUN="$(MEASURE_RUN)" $(OPENROAD) flow/iwb/reports/macro_clocks_check.tcl

macro-clocks: $(MEASURE_DEPENDS)
	@mkdir -p $(MACRO_CLOCKS)
	@rm -f $(MACRO_CLOCKS)/macro_clocks.txt
	@OUT=$(MACRO_CLOCKS)/macro_clocks.txt $(MACRO_CLOCKS_SESSION) > $(MACRO_CLOCKS)/macro_clocks.log 2>&1; status=$$?; \
	grep -E "FLW-033[0-46]" $(MACRO_CLOCKS)/macro_clocks.log; \
	if [ ! -s $(MACRO_CLOCKS)/macro_clocks.txt ]; then \
	  echo "macro clocks: no report, exit status $$status"; tail -n 3 $(MACRO_CLOCKS)/macro_clocks.log; exit 1; fi; \
	cat $(MACRO_CLOCKS)/macro_clocks.txt; \
	[ $$status -eq 0 ] && grep -q "^MACRO CLOCKS PASS$$" $(MACRO_CLOCKS)/macro_clocks.txt

# Passes only when the check fails on each bad input: one macro gate swapped
# to the x2 cell, and one moved onto the register tree's root net.
macro-clocks-negative: $(MEASURE_DEPENDS)
	@mkdir -p $(MACRO_CLOCKS)
	@for bad in x2 branch; do \
	  rm -f $(MACRO_CLOCKS)/negative_$$bad.txt; \
	  BAD=$$bad OUT=$(MACRO_CLOCKS)/negative_$$bad.txt $(MACRO_CLOCKS_SESSION) \
	    > $(MACRO_CLOCKS)/negative_$$bad.log 2>&1; status=$$?; \
	  grep -E "bad input|FLW-033[0-4]" $(MACRO_CLOCKS)/negative_$$bad.log; \
	  if [ $$status -eq 1 ] && grep -q "^MACRO CLOCKS FAIL$$" $(MACRO_CLOCKS)/negative_$$bad.txt; then \
	    echo "macro clocks with bad input $$bad: exit status 1, failed as it must"; \
	  else \
	    echo "macro clocks with bad input $$bad: exit status $$status, DID NOT FAIL"; exit 1; \
	  fi; \
	done

# Endpoint slack at each stage, then the losses between stages
ENDPOINT_SLACK = SDC=constraints/func.sdc LIB_FILES="$(SLOW_LIBS)" LAYER_RC=$(KIT_BUILD)/layer_rc.tcl

measure-slack-place: $(MEASURE_DEPENDS)
	@mkdir -p $(MEASURE)
	@echo "endpoint slack, placement"
	@STAGE=place ODB=$(RESULTS)/3_place.odb OUT=$(MEASURE)/slack_place.txt $(ENDPOINT_SLACK) \
	  $(OPENROAD) flow/iwb/reports/endpoint_slack.tcl > $(MEASURE)/slack_place.log 2>&1

measure-slack-cts: $(MEASURE_DEPENDS)
	@mkdir -p $(MEASURE)
	@echo "endpoint slack, clock tree"
	@STAGE=cts ODB=$(RESULTS)/4_cts.odb OUT=$(MEASURE)/slack_cts.txt $(ENDPOINT_SLACK) \
	  $(OPENROAD) flow/iwb/reports/endpoint_slack.tcl > $(MEASURE)/slack_cts.log 2>&1

measure-slack-route: $(MEASURE_DEPENDS)
	@mkdir -p $(MEASURE)
	@echo "endpoint slack, routed"
	@STAGE=route ODB=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef OUT=$(MEASURE)/slack_route.txt \
	  $(ENDPOINT_SLACK) $(OPENROAD) flow/iwb/reports/endpoint_slack.tcl > $(MEASURE)/slack_route.log 2>&1

# Slack on the global routes' estimate, for a run that stops there
measure-slack-grt: $(MEASURE_DEPENDS)
	@mkdir -p $(MEASURE)
	@echo "endpoint slack, global route"
	@STAGE=grt ODB=$(RESULTS)/5_1_grt.odb OUT=$(MEASURE)/slack_grt.txt $(ENDPOINT_SLACK) \
	  $(OPENROAD) flow/iwb/reports/endpoint_slack.tcl > $(MEASURE)/slack_grt.log 2>&1

# The second boundary ends at the routed design, or with LATE_STAGE=grt at
# the global route, whose run needs no detailed routing.
LATE_SLACK = $(MEASURE)/slack_$(LATE_STAGE).txt
STAGE_DATABASE_place = ODB=$(RESULTS)/3_place.odb
STAGE_DATABASE_cts   = ODB=$(RESULTS)/4_cts.odb
STAGE_DATABASE_grt   = ODB=$(RESULTS)/5_1_grt.odb
STAGE_DATABASE_route = ODB=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef

STAGE_MARGINS = PLACE_MARGIN_PS=$(call KIT_MARGIN,PLACE) CTS_MARGIN_PS=$(call KIT_MARGIN,CTS) \
  ENDPOINTS=$(WORST_COUNT) RUN="$(MEASURE_RUN)" LATE_STAGE=$(LATE_STAGE)

measure-margins: measure-slack-place measure-slack-cts measure-slack-$(LATE_STAGE)
	$(call measure,stage_margins, \
	  $(STAGE_MARGINS) OUT=$(MEASURE)/stage_margins.txt tclsh flow/iwb/reports/stage_margins.tcl \
	  $(MEASURE)/slack_place.txt $(MEASURE)/slack_cts.txt $(LATE_SLACK))

# Loss between stages split by cause, for the LOSS_COUNT largest losers of
# each boundary: a session per stage, the later stages first, writes their
# worst paths part by part, then the split adds the parts up.
LOSS = $(MEASURE)/loss
LOSS_COUNT = 20
PATH_PARTS = SDC=constraints/func.sdc LIB_FILES="$(SLOW_LIBS)" LAYER_RC=$(KIT_BUILD)/layer_rc.tcl \
  $(OPENROAD) flow/iwb/reports/path_parts.tcl
STAGE_LOSS = ENDPOINTS=$(WORST_COUNT) COUNT=$(LOSS_COUNT) HOLD_CELLS=$(KIT_BUILD)/hold_cells.txt \
  RESIDUAL_LIMIT_PS=0.5 RUN="$(MEASURE_RUN)" LATE_STAGE=$(LATE_STAGE) tclsh flow/iwb/reports/stage_loss.tcl

measure-loss-paths: measure-slack-place measure-slack-cts measure-slack-$(LATE_STAGE)
	@rm -rf $(LOSS) && mkdir -p $(LOSS)
	@for stage in $(LATE_STAGE) cts place; do \
	  echo "worst paths of the largest losers, $$stage"; \
	  case $$stage in \
	    place) database="$(STAGE_DATABASE_place)" ;; \
	    cts)   database="$(STAGE_DATABASE_cts)" ;; \
	    grt)   database="$(STAGE_DATABASE_grt)" ;; \
	    route) database="$(STAGE_DATABASE_route)" ;; \
	  esac; \
	  $(STAGE_LOSS) list $$stage $(MEASURE)/slack_place.txt $(MEASURE)/slack_cts.txt $(LATE_SLACK) \
	    $(LOSS) || exit 1; \
	  env STAGE=$$stage $$database ENDPOINT_LIST=$(LOSS)/endpoints_$$stage.txt OUT=$(LOSS)/parts_$$stage.txt \
	    INSTANCES=$(LOSS)/instances_$$stage.txt $(PATH_PARTS) > $(LOSS)/parts_$$stage.log 2>&1 || \
	    { tail -n 3 $(LOSS)/parts_$$stage.log; exit 1; }; \
	done

measure-loss: measure-loss-paths
	$(call measure,stage_loss, \
	  OUT=$(MEASURE)/stage_loss.txt $(STAGE_LOSS) split \
	  $(MEASURE)/slack_place.txt $(MEASURE)/slack_cts.txt $(LATE_SLACK) $(LOSS))

# Every cell of the worst paths of the PATH_CELLS_COUNT largest losers
# between stages PATH_CELLS_FROM and PATH_CELLS_TO, with its master, load,
# input slew and delay at both: the later session names each path's start,
# and the earlier session times the path from that start. PATH_CELLS_LIST,
# when given, names a file of endpoints to take instead of the losers.
# The whole table stays in the build; runs/measure gets its summary.
PATH_CELLS_FROM  ?= place
PATH_CELLS_TO    ?= cts
PATH_CELLS_COUNT ?= 40
PATH_CELLS_NAME ?= path_cells_$(PATH_CELLS_FROM)_$(PATH_CELLS_TO)
PATH_CELLS = $(MEASURE)/$(PATH_CELLS_NAME)
PATH_CELLS_SESSION = SDC=constraints/func.sdc LIB_FILES="$(SLOW_LIBS)" LAYER_RC=$(KIT_BUILD)/layer_rc.tcl \
  $(OPENROAD) flow/iwb/reports/path_cells.tcl
PATH_CELLS_COMPARE = ENDPOINTS=$(WORST_COUNT) COUNT=$(PATH_CELLS_COUNT) EARLIER=$(PATH_CELLS_FROM) \
  LATER=$(PATH_CELLS_TO) LIST="$(PATH_CELLS_LIST)" RUN="$(MEASURE_RUN)" tclsh flow/iwb/reports/path_cells_compare.tcl
.PHONY: measure-path-cells

measure-path-cells: measure-slack-$(PATH_CELLS_FROM) measure-slack-$(PATH_CELLS_TO)
	@rm -rf $(PATH_CELLS) && mkdir -p $(PATH_CELLS) runs/measure
	$(if $(PATH_CELLS_LIST),cp $(PATH_CELLS_LIST) $(PATH_CELLS)/endpoints_$(PATH_CELLS_TO).txt, \
	  $(PATH_CELLS_COMPARE) losers $(MEASURE)/slack_$(PATH_CELLS_FROM).txt $(MEASURE)/slack_$(PATH_CELLS_TO).txt \
	  $(PATH_CELLS)/endpoints_$(PATH_CELLS_TO).txt)
	STAGE=$(PATH_CELLS_TO) $(STAGE_DATABASE_$(PATH_CELLS_TO)) ENDPOINT_LIST=$(PATH_CELLS)/endpoints_$(PATH_CELLS_TO).txt \
	  OUT=$(PATH_CELLS)/cells_$(PATH_CELLS_TO).txt $(PATH_CELLS_SESSION) > $(PATH_CELLS)/cells_$(PATH_CELLS_TO).log 2>&1
	$(PATH_CELLS_COMPARE) starts $(PATH_CELLS)/cells_$(PATH_CELLS_TO).txt $(PATH_CELLS)/endpoints_$(PATH_CELLS_FROM).txt
	STAGE=$(PATH_CELLS_FROM) $(STAGE_DATABASE_$(PATH_CELLS_FROM)) ENDPOINT_LIST=$(PATH_CELLS)/endpoints_$(PATH_CELLS_FROM).txt \
	  OUT=$(PATH_CELLS)/cells_$(PATH_CELLS_FROM).txt $(PATH_CELLS_SESSION) > $(PATH_CELLS)/cells_$(PATH_CELLS_FROM).log 2>&1
	@OUT=$(MEASURE)/$(PATH_CELLS_NAME).txt $(PATH_CELLS_COMPARE) compare \
	  $(MEASURE)/slack_$(PATH_CELLS_FROM).txt $(MEASURE)/slack_$(PATH_CELLS_TO).txt \
	  $(PATH_CELLS)/cells_$(PATH_CELLS_FROM).txt $(PATH_CELLS)/cells_$(PATH_CELLS_TO).txt \
	  > $(MEASURE)/$(PATH_CELLS_NAME).log 2>&1; status=$$?; \
	if [ -s $(MEASURE)/$(PATH_CELLS_NAME).txt ]; then \
	  { sed -n '1,6p' $(MEASURE)/$(PATH_CELLS_NAME).txt; sed -n '/^Mean change/,$$p' $(MEASURE)/$(PATH_CELLS_NAME).txt; } \
	    > runs/measure/$(PATH_CELLS_NAME).txt; \
	else { echo "$(PATH_CELLS_NAME): no report, exit status $$status"; tail -n 3 $(MEASURE)/$(PATH_CELLS_NAME).log; } \
	  > runs/measure/$(PATH_CELLS_NAME).txt; fi; \
	cat runs/measure/$(PATH_CELLS_NAME).txt; exit $$status

# Largest wire delay into the loads of every net of FANOUT_MIN loads or
# more, estimated at stages FANOUT_FROM and FANOUT_TO, by fanout class
FANOUT_FROM ?= cts
FANOUT_TO   ?= grt
FANOUT_MIN  ?= 8
FANOUT_WIRES = SDC=constraints/func.sdc LIB_FILES="$(SLOW_LIBS)" LAYER_RC=$(KIT_BUILD)/layer_rc.tcl \
  MIN_FANOUT=$(FANOUT_MIN) $(OPENROAD) flow/iwb/reports/fanout_wires.tcl
.PHONY: measure-fanout-wires measure-compare-negative

measure-fanout-wires: $(MEASURE_DEPENDS)
	@mkdir -p $(MEASURE)/fanout runs/measure
	@for stage in $(FANOUT_FROM) $(FANOUT_TO); do \
	  echo "wire delays by fanout, $$stage"; \
	  case $$stage in \
	    cts) database="$(STAGE_DATABASE_cts)" ;; \
	    grt) database="$(STAGE_DATABASE_grt)" ;; \
	    *) echo "fanout wires: stage $$stage is neither cts nor grt"; exit 1 ;; \
	  esac; \
	  env STAGE=$$stage $$database OUT=$(MEASURE)/fanout/nets_$$stage.txt $(FANOUT_WIRES) \
	    > $(MEASURE)/fanout/nets_$$stage.log 2>&1 || { tail -n 3 $(MEASURE)/fanout/nets_$$stage.log; exit 1; }; \
	done
	$(call measure,fanout_wires, \
	  EARLIER=$(FANOUT_FROM) LATER=$(FANOUT_TO) RUN="$(MEASURE_RUN)" OUT=$(MEASURE)/fanout_wires.txt \
	  tclsh flow/iwb/reports/fanout_wires_compare.tcl $(MEASURE)/fanout/nets_$(FANOUT_FROM).txt \
	  $(MEASURE)/fanout/nets_$(FANOUT_TO).txt)

# The path cell and fanout comparisons on files cut short must fail. Runs
# after make measure-path-cells and measure-fanout-wires, on their files.
measure-compare-negative: NEGATIVE = $(MEASURE)/negative_compare
measure-compare-negative:
	@for file in $(PATH_CELLS)/cells_$(PATH_CELLS_FROM).txt $(PATH_CELLS)/cells_$(PATH_CELLS_TO).txt \
	  $(MEASURE)/fanout/nets_$(FANOUT_FROM).txt $(MEASURE)/fanout/nets_$(FANOUT_TO).txt; do \
	  [ -s $$file ] || { echo "$$file is missing: run make measure-path-cells measure-fanout-wires first"; exit 1; }; \
	done
	@rm -rf $(NEGATIVE) && mkdir -p $(NEGATIVE) runs/measure
	@printf "Comparisons on bad inputs, $(MEASURE_RUN)\n\n" > $(NEGATIVE)/negative.txt
	head -c 20000 $(PATH_CELLS)/cells_$(PATH_CELLS_TO).txt > $(NEGATIVE)/cells_$(PATH_CELLS_TO).txt
	$(call expect_failure,path cells with the $(PATH_CELLS_TO) cells file cut at 20 kB, \
	  OUT=$(NEGATIVE)/path_cells.txt $(PATH_CELLS_COMPARE) compare $(MEASURE)/slack_$(PATH_CELLS_FROM).txt \
	  $(MEASURE)/slack_$(PATH_CELLS_TO).txt $(PATH_CELLS)/cells_$(PATH_CELLS_FROM).txt \
	  $(NEGATIVE)/cells_$(PATH_CELLS_TO).txt, \
	  $(NEGATIVE)/path_cells.txt)
	head -c 20000 $(MEASURE)/fanout/nets_$(FANOUT_TO).txt > $(NEGATIVE)/nets_$(FANOUT_TO).txt
	$(call expect_failure,fanout wires with the $(FANOUT_TO) nets file cut at 20 kB, \
	  EARLIER=$(FANOUT_FROM) LATER=$(FANOUT_TO) RUN="$(MEASURE_RUN)" OUT=$(NEGATIVE)/fanout_wires.txt \
	  tclsh flow/iwb/reports/fanout_wires_compare.tcl $(MEASURE)/fanout/nets_$(FANOUT_FROM).txt \
	  $(NEGATIVE)/nets_$(FANOUT_TO).txt, \
	  $(NEGATIVE)/fanout_wires.txt)
	cp $(NEGATIVE)/negative.txt runs/measure/compare_negative.txt

# The split on a clock tree parts file that lacks the first endpoint's
# launch line must fail. Its record stands apart from make measure-negative.
measure-loss-negative: NEGATIVE = $(MEASURE)/negative_loss
measure-loss-negative:
	@[ -s $(LOSS)/parts_cts.txt ] || { echo "$(LOSS)/parts_cts.txt is missing: run make measure-loss first"; exit 1; }
	@rm -rf $(NEGATIVE) && mkdir -p $(NEGATIVE)/loss runs/measure
	@printf "Stage loss split on a bad input, $(MEASURE_RUN)\n\n" > $(NEGATIVE)/negative.txt
	cp $(LOSS)/endpoints_* $(LOSS)/instances_* $(LOSS)/parts_place.txt $(LOSS)/parts_route.txt $(NEGATIVE)/loss/
	awk '/^  launch / && !cut { cut = 1; next } { print }' $(LOSS)/parts_cts.txt > $(NEGATIVE)/loss/parts_cts.txt
	$(call expect_failure,stage loss split with the first launch line of the clock tree parts removed, \
	  OUT=$(NEGATIVE)/stage_loss.txt $(STAGE_LOSS) split \
	  $(MEASURE)/slack_place.txt $(MEASURE)/slack_cts.txt $(MEASURE)/slack_route.txt $(NEGATIVE)/loss, \
	  $(NEGATIVE)/stage_loss.txt)
	cp $(NEGATIVE)/negative.txt runs/measure/stage_loss_negative.txt

# Extracted session on the routed design, estimated session on the global
# route, then the comparison
RC_SESSION = SDC=constraints/func.sdc LIB_FILES="$(SLOW_LIBS)" $(OPENROAD) flow/kit/asap7/rc_correlation.tcl
RC_LIMITS = DELAY_LIMIT_PCT=$(DELAY_LIMIT_PCT) CAPACITANCE_LIMIT_PCT=$(CAPACITANCE_LIMIT_PCT) \
  CAPACITANCE_SHARE_PCT=$(CAPACITANCE_SHARE_PCT) RUN="$(MEASURE_RUN)"

measure-rc-sessions: $(MEASURE_DEPENDS)
	@mkdir -p $(MEASURE)/rc
	@echo "wire delays and capacitances, extracted and estimated"
	@PARASITICS=extracted ODB=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef DIR=$(MEASURE)/rc \
	  PATHS=$(WORST_COUNT) MIN_LENGTH_UM=$(LONG_NET_UM) $(RC_SESSION) > $(MEASURE)/rc/extracted.log 2>&1
	@PARASITICS=estimated ODB=$(RESULTS)/5_1_grt.odb LAYER_RC=$(KIT_BUILD)/layer_rc.tcl DIR=$(MEASURE)/rc \
	  $(RC_SESSION) > $(MEASURE)/rc/estimated.log 2>&1

# The placement estimate, Steiner trees with the kit's set_wire_rc, against
# the same extraction: the data for the kit's placement factor. A report,
# not a check.
RC_PLACEMENT = $(MEASURE)/rc_placement
.PHONY: rc-placement

rc-placement: measure-rc-sessions
	@rm -rf $(RC_PLACEMENT) && mkdir -p $(RC_PLACEMENT) runs/measure
	cp $(MEASURE)/rc/paths_extracted.txt $(MEASURE)/rc/nets_extracted.txt $(RC_PLACEMENT)/
	PARASITICS=placement ODB=$(RESULTS)/6_final.odb LAYER_RC=$(KIT_BUILD)/layer_rc.tcl DIR=$(RC_PLACEMENT) \
	  $(RC_SESSION) > $(RC_PLACEMENT)/placement.log 2>&1 || { tail -n 3 $(RC_PLACEMENT)/placement.log; exit 1; }
	python3 flow/kit/asap7/rc_placement.py $(RC_PLACEMENT) $(RC_PLACEMENT)/rc_placement.txt "$(MEASURE_RUN)"
	cp $(RC_PLACEMENT)/rc_placement.txt runs/measure/

measure-rc: measure-rc-sessions
	$(call measure,rc_correlation, \
	  $(RC_LIMITS) python3 flow/kit/asap7/rc_correlation.py $(MEASURE)/rc $(KIT_BUILD)/layer_rc.tcl \
	  $(RESULTS)/6_final.spef $(MEASURE)/rc_correlation.txt $(MEASURE)/rc_correlation_layers.txt, \
	  $(MEASURE)/rc_correlation_layers.txt)

# ----------------------------------------------------------------------------
# Calibration of the RC table on the sessions of measure-rc
# ----------------------------------------------------------------------------

# Lengths per layer as the global-route estimate takes them, the breakdown of
# the capacitance residual, and one attempt per fitting method, each with its
# table and both figures under $(RC_ATTEMPTS). The kit's table is unchanged.
RC_ATTEMPTS = $(WORK_HOME)/reports/rc_attempts
RC_ATTEMPT = RULES=$(PLATFORM_DIR)/rcx_patterns.rules SET_RC=$(PLATFORM_DIR)/setRC.tcl \
  KIT_TABLE=$(KIT_BUILD)/layer_rc.tcl RC_DIR=$(MEASURE)/rc ODB=$(RESULTS)/5_1_grt.odb \
  SPEF=$(RESULTS)/6_final.spef SDC=constraints/func.sdc LIB_FILES="$(SLOW_LIBS)" THREADS=$(FLOW_THREADS) \
  $(RC_LIMITS) bash flow/kit/asap7/rc_attempt.sh
.PHONY: rc-layer-lengths rc-residual rc-attempts rc-attempt-a rc-attempt-b rc-attempt-c rc-negative

rc-layer-lengths: measure-rc-sessions
	@echo "estimated lengths per layer of the long nets"
	@ODB=$(RESULTS)/5_1_grt.odb SDC=constraints/func.sdc LIB_FILES="$(SLOW_LIBS)" \
	  LAYER_RC=$(KIT_BUILD)/layer_rc.tcl NETS=$(MEASURE)/rc/nets_extracted.txt LAYERS="M1 M2 M3 M4 M5 M6 M7" \
	  OUT=$(MEASURE)/rc/layer_lengths.txt $(OPENROAD) flow/kit/asap7/rc_layer_lengths.tcl \
	  > $(MEASURE)/rc/layer_lengths.log 2>&1

rc-residual: rc-layer-lengths
	@mkdir -p $(RC_ATTEMPTS)
	$(RC_LIMITS) python3 flow/kit/asap7/rc_residual.py $(MEASURE)/rc $(KIT_BUILD)/layer_rc.tcl $(RESULTS)/6_final.spef \
	  $(RESULTS)/route.guide $(RC_ATTEMPTS)/residual.txt
	cat $(RC_ATTEMPTS)/residual.txt

rc-attempt-a: rc-layer-lengths
	$(RC_ATTEMPT) lsq $(RC_ATTEMPTS)/a

rc-attempt-b: rc-layer-lengths
	$(RC_ATTEMPT) median $(RC_ATTEMPTS)/b

rc-attempt-c: rc-layer-lengths
	$(RC_ATTEMPT) share $(RC_ATTEMPTS)/c

# Every attempt runs; the target fails if any attempt misses a limit
rc-attempts: rc-residual
	@status=0; for attempt in a:lsq b:median c:share; do \
	  $(RC_ATTEMPT) $${attempt#*:} $(RC_ATTEMPTS)/$${attempt%:*} || status=1; \
	done; exit $$status

# The fit and the breakdown on a length file cut short: both must fail
rc-negative: rc-layer-lengths
	@mkdir -p $(RC_ATTEMPTS)/negative
	cp $(MEASURE)/rc/nets_extracted.txt $(MEASURE)/rc/lengths_*.csv $(RC_ATTEMPTS)/negative/
	head -c 100000 $(MEASURE)/rc/layer_lengths.txt > $(RC_ATTEMPTS)/negative/layer_lengths.txt
	@if python3 flow/kit/asap7/rc_fit.py capacitance lsq $(RC_ATTEMPTS)/negative/layer_lengths.txt \
	  $(MEASURE)/rc/nets_extracted.txt $(KIT_BUILD)/layer_rc.tcl $(KIT_BUILD)/layer_rc.tcl \
	  $(RC_ATTEMPTS)/negative/factors.txt; then echo "rc_fit.py PASSED ON A BAD INPUT"; exit 1; fi
	@if python3 flow/kit/asap7/rc_residual.py $(RC_ATTEMPTS)/negative $(KIT_BUILD)/layer_rc.tcl \
	  $(RESULTS)/6_final.spef $(RESULTS)/route.guide $(RC_ATTEMPTS)/negative/residual.txt; then \
	  echo "rc_residual.py PASSED ON A BAD INPUT"; exit 1; fi
	@echo "rc_fit.py and rc_residual.py failed on the cut length file, as they must"

# ----------------------------------------------------------------------------
# Power estimate with the workload's activity
# ----------------------------------------------------------------------------

# The netlist of POWER_ODB runs the locked bench's workload in Verilator;
# OpenROAD reads the activity of the block from its VCD at the typical
# corner, with the parasitics of POWER_STAGE (place and cts: the kit's
# placement estimate; grt: the global routes; route: POWER_SPEF), and
# power_classes.py splits the result by the project's classes. Each stage's
# report goes to $(POWER). The estimate fails when fewer than
# POWER_COVERAGE_PCT of the pins got their activity from the file, or had
# it applied, or fewer of the clock pins got it (doc/integration.rst). A
# database given on the command line, or RESULTS, is not rebuilt. The
# sign-off's power check remains the judge.
POWER_STAGE ?= grt
POWER_ODB_place = $(RESULTS)/3_place.odb
POWER_ODB_cts   = $(RESULTS)/4_cts.odb
POWER_ODB_grt   = $(RESULTS)/5_1_grt.odb
POWER_ODB_route = $(RESULTS)/6_final.odb
POWER_ODB     ?= $(POWER_ODB_$(POWER_STAGE))
POWER_SPEF    ?= $(RESULTS)/6_final.spef
POWER_SDC     ?= constraints/func.sdc
POWER_MARGIN_place = PLACE
POWER_MARGIN_cts   = CTS
POWER_MARGIN_grt   = ROUTE
POWER_MARGIN_route = ROUTE
POWER_STAGE_TARGET_place = place
POWER_STAGE_TARGET_cts   = cts
POWER_STAGE_TARGET_grt   = global_route
POWER_STAGE_TARGET_route = final
POWER_DEPENDS = $(if $(filter command line,$(origin RESULTS) $(origin POWER_ODB)),kit,$(POWER_STAGE_TARGET_$(POWER_STAGE)))
POWER_RUN     ?= commit $(shell git rev-parse --short HEAD)
POWER_SCOPE    = power_tb/bench/dut
POWER_COVERAGE_PCT = 95
POWER          = $(WORK_HOME)/reports/power/$(POWER_STAGE)
POWER_ACTIVITY = $(POWER)/sim/activity.vcd
TYPICAL_LIBS   = $(shell $(ORFS) print-TYPICAL_LIB_FILES | sed 's/^TYPICAL_LIB_FILES: //')

# Power session on activity file $(1) read under scope $(2), into directory $(3)
POWER_SESSION = STAGE=$(POWER_STAGE) ODB=$(POWER_ODB) SDC=$(POWER_SDC) LIB_FILES="$(TYPICAL_LIBS)" \
  LAYER_RC=$(KIT_BUILD)/layer_rc.tcl SPEF=$(POWER_SPEF) ACTIVITY=$(strip $(1)) SCOPE=$(strip $(2)) \
  COVERAGE_MIN_PCT=$(POWER_COVERAGE_PCT) RUN="$(POWER_RUN)" OUT=$(strip $(3)) \
  STAGE_SETUP_MARGIN=$(call KIT_MARGIN,$(POWER_MARGIN_$(POWER_STAGE))) \
  $(OPENROAD) flow/iwb/reports/power_estimate.tcl

# The classes of an instances table: by default the estimate's; the
# sign-off's power/instances.tsv of the final database with its report.json
# and the register clock table of an estimate of that database
# (POWER_STAGE=route) are given as POWER_INSTANCES, POWER_REFERENCE and
# POWER_REGISTER_CLOCK.
POWER_INSTANCES      ?= $(POWER)/instances.tsv
POWER_REGISTER_CLOCK ?= $(POWER)/register_clock.tsv
POWER_REFERENCE      ?= $(POWER)/summary.txt
POWER_CLASSES        ?= $(POWER)/classes.txt

# POWER_RECORD, when given, is the prefix of copies of the summary and the
# classes (PREFIX_summary.txt, PREFIX_classes.txt); POWER_NEGATIVE_RECORD
# receives a copy of the negative record.
POWER_RECORD          ?=
POWER_NEGATIVE_RECORD ?=
POWER_CLASSIFY = python3 flow/iwb/reports/power_classes.py --odb $(POWER_ODB) --libs "$(TYPICAL_LIBS)" \
  --sdc $(POWER_SDC) --macro-mw signoff/iwb.limits.toml --run "$(POWER_RUN)" --threads $(FLOW_THREADS)
.PHONY: power-estimate power-activity power-classes power-estimate-negative

power-activity: $(POWER_DEPENDS)
	@rm -f $(POWER)/summary.txt $(POWER)/instances.tsv $(POWER)/register_clock.tsv $(POWER)/classes.txt
	@mkdir -p $(POWER)/sim
	python3 tests/power/activity.py --odb $(POWER_ODB) --work $(POWER)/sim --libs "$(KIT_LIBS)" \
	  --activity $(POWER_ACTIVITY) --jobs $(FLOW_THREADS)

power-estimate: power-activity
	@$(call POWER_SESSION,$(POWER_ACTIVITY),$(POWER_SCOPE),$(POWER)) > $(POWER)/power_estimate.log 2>&1; \
	status=$$?; \
	if [ ! -s $(POWER)/summary.txt ]; then \
	  echo "power estimate: no summary, exit status $$status"; tail -n 3 $(POWER)/power_estimate.log; exit 1; \
	fi; \
	cat $(POWER)/summary.txt; \
	[ $$status -eq 0 ] && grep -q "^POWER ESTIMATE PASS$$" $(POWER)/summary.txt
	@$(MAKE) --no-print-directory power-classes
	@if [ -n "$(POWER_RECORD)" ]; then \
	  cp $(POWER)/summary.txt $(POWER_RECORD)_summary.txt && cp $(POWER)/classes.txt $(POWER_RECORD)_classes.txt; fi

power-classes:
	@$(POWER_CLASSIFY) --instances $(POWER_INSTANCES) --register-clock $(POWER_REGISTER_CLOCK) \
	  --reference $(POWER_REFERENCE) --out $(POWER_CLASSES)

# The estimate on activity that misses the block: the file read under the
# bench's scope, whose signals name only the ports, and a copy of the file
# without one instance in ten. Both must fail on their coverage. Runs after
# make power-estimate, on its activity file; the record goes to
# $(POWER_NEGATIVE)/negative.txt.
POWER_NEGATIVE = $(POWER)/negative

# Runs the power session on activity file $(2) under scope $(3), and passes
# only when it fails on its coverage; $(1) describes the bad input
define power_failure
	@rm -rf $(POWER_NEGATIVE)/session && mkdir -p $(POWER_NEGATIVE)/session
	@$(call POWER_SESSION,$(2),$(3),$(POWER_NEGATIVE)/session) > $(POWER_NEGATIVE)/session/power_estimate.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^POWER ESTIMATE FAIL: " $(POWER_NEGATIVE)/session/summary.txt 2>/dev/null; then \
	  verdict="failed as it must"; else verdict="DID NOT FAIL ON ITS COVERAGE"; fi; \
	{ echo "$(1): exit status $$status, $$verdict"; \
	  if [ -s $(POWER_NEGATIVE)/session/summary.txt ]; then grep -E "^(pins|clock pins|POWER)" $(POWER_NEGATIVE)/session/summary.txt; \
	  else tail -n 1 $(POWER_NEGATIVE)/session/power_estimate.log; fi | sed 's/^/    /'; echo; \
	} | tee -a $(POWER_NEGATIVE)/negative.txt; \
	[ "$$verdict" = "failed as it must" ]
endef

power-estimate-negative: $(POWER_DEPENDS)
	@[ -s $(POWER_ACTIVITY) ] || { echo "$(POWER_ACTIVITY) is missing: run make power-estimate first"; exit 1; }
	@rm -rf $(POWER_NEGATIVE) && mkdir -p $(POWER_NEGATIVE)
	@printf "Power estimate on bad activity, $(POWER_RUN), stage $(POWER_STAGE)\nWritten by make power-estimate-negative\n\n" \
	  > $(POWER_NEGATIVE)/negative.txt
	$(call power_failure,activity read under the bench's scope power_tb/bench, $(POWER_ACTIVITY),power_tb/bench)
	awk -v scope=$(POWER_SCOPE) -v every=10 -f tests/power/drop_scopes.awk $(POWER_ACTIVITY) \
	  > $(POWER_NEGATIVE)/thinned.vcd
	$(call power_failure,activity without one instance in ten of the block, $(POWER_NEGATIVE)/thinned.vcd,$(POWER_SCOPE))
	@rm -f $(POWER_NEGATIVE)/thinned.vcd
	@echo "The estimate failed on both bad activity files." | tee -a $(POWER_NEGATIVE)/negative.txt
	@if [ -n "$(POWER_NEGATIVE_RECORD)" ]; then cp $(POWER_NEGATIVE)/negative.txt $(POWER_NEGATIVE_RECORD); fi

# ----------------------------------------------------------------------------
# Each measurement on a bad input: every script must fail
# ----------------------------------------------------------------------------

# The bad inputs are made here from the same results and from the stage
# slack and RC files that make measure left, so it runs after that. The
# record goes to runs/measure/negative.txt.
NEGATIVE = $(MEASURE)/negative

# Runs command $(2) on the bad input described by $(1) and passes only when
# the command fails. The record holds its exit status and its report $(3),
# or the first line of its log where it wrote no report.
define expect_failure
	@rm -f $(3)
	@$(2) > $(NEGATIVE)/last.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ]; then verdict="failed as it must"; else verdict="PASSED ON A BAD INPUT"; fi; \
	{ echo "$(1): exit status $$status, $$verdict"; \
	  if [ -s $(3) ]; then cat $(3); else head -n 1 $(NEGATIVE)/last.log; fi | sed 's/^/    /'; echo; \
	} | tee -a $(NEGATIVE)/negative.txt; \
	[ $$status -ne 0 ]
endef

measure-negative: $(MEASURE_DEPENDS)
	@for file in slack_place.txt slack_cts.txt slack_route.txt rc/paths_estimated.txt; do \
	  [ -s $(MEASURE)/$$file ] || { echo "$(MEASURE)/$$file is missing: run make measure first"; exit 1; }; \
	done
	@rm -rf $(NEGATIVE) && mkdir -p $(NEGATIVE)/rc runs/measure
	@printf "Measurements on bad inputs, $(MEASURE_RUN)\n\n" > $(NEGATIVE)/negative.txt
	$(call expect_failure,utilization with a target of 40%, \
	  FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb FINAL_ODB=$(RESULTS)/6_final.odb TARGET_PCT=40 \
	  RUN="$(MEASURE_RUN)" OUT=$(NEGATIVE)/utilization.txt $(OPENROAD) flow/iwb/reports/utilization.tcl, \
	  $(NEGATIVE)/utilization.txt)
	$(call expect_failure,SLVT share with a limit of 0%, \
	  ODB=$(RESULTS)/6_final.odb SLVT_LIMIT_PCT=0 RUN="$(MEASURE_RUN)" OUT=$(NEGATIVE)/vt_share.txt \
	  $(OPENROAD) flow/iwb/reports/vt_share.tcl, \
	  $(NEGATIVE)/vt_share.txt)
	$(call expect_failure,clock trees with an offset limit of 0 ps, \
	  $(CLOCK_TREE) OFFSET_LIMIT_PS=0 OUT=$(NEGATIVE)/clock_tree.txt DETAIL=$(NEGATIVE)/clock_detail.txt \
	  $(OPENROAD) flow/iwb/reports/clock_tree.tcl, \
	  $(NEGATIVE)/clock_tree.txt)
	$(call expect_failure,hold cells on the floorplan database, which has none, \
	  ODB=$(RESULTS)/2_floorplan.odb RUN="$(MEASURE_RUN)" OUT=$(NEGATIVE)/hold_cells.txt \
	  $(OPENROAD) flow/iwb/reports/hold_cells.tcl, \
	  $(NEGATIVE)/hold_cells.txt)
	$(call expect_failure,scan links on the floorplan database, which has no chain and no route, \
	  ODB=$(RESULTS)/2_floorplan.odb PLACE_ODB=$(RESULTS)/3_place.odb CTS_ODB=$(RESULTS)/4_cts.odb \
	  SDC=constraints/func.sdc SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" \
	  LAYER_RC=$(KIT_BUILD)/layer_rc.tcl RUN="$(MEASURE_RUN)" OUT=$(NEGATIVE)/scan_links.txt \
	  DETAIL=$(NEGATIVE)/scan_links_detail.txt $(OPENROAD) flow/iwb/reports/scan_links.tcl, \
	  $(NEGATIVE)/scan_links.txt)
	head -c 20000 $(MEASURE)/slack_cts.txt > $(NEGATIVE)/slack_cts.txt
	$(call expect_failure,stage margins with the clock tree stage's slack file cut at 20 kB, \
	  $(STAGE_MARGINS) OUT=$(NEGATIVE)/stage_margins.txt tclsh flow/iwb/reports/stage_margins.tcl \
	  $(MEASURE)/slack_place.txt $(NEGATIVE)/slack_cts.txt $(MEASURE)/slack_route.txt, \
	  $(NEGATIVE)/stage_margins.txt)
	cp $(MEASURE)/rc/*_extracted.* $(NEGATIVE)/rc/
	awk '/^set_layer_rc -layer/ { $$5 = $$5 * 2.5; $$7 = $$7 * 2.5 } { print }' $(KIT_BUILD)/layer_rc.tcl \
	  > $(NEGATIVE)/rc/layer_rc.tcl
	@PARASITICS=estimated ODB=$(RESULTS)/5_1_grt.odb LAYER_RC=$(NEGATIVE)/rc/layer_rc.tcl DIR=$(NEGATIVE)/rc \
	  $(RC_SESSION) > $(NEGATIVE)/rc/estimated.log 2>&1
	$(call expect_failure,RC correlation with every layer's R and C scaled by 2.5, \
	  $(RC_LIMITS) python3 flow/kit/asap7/rc_correlation.py $(NEGATIVE)/rc $(NEGATIVE)/rc/layer_rc.tcl \
	  $(RESULTS)/6_final.spef $(NEGATIVE)/rc_correlation.txt $(NEGATIVE)/rc_layers.txt, \
	  $(NEGATIVE)/rc_correlation.txt)
	@mkdir -p $(NEGATIVE)/rc_cut
	cp $(MEASURE)/rc/*_extracted.* $(MEASURE)/rc/nets_estimated.txt $(MEASURE)/rc/lengths_estimated.csv \
	  $(NEGATIVE)/rc_cut/
	head -c 300000 $(MEASURE)/rc/paths_estimated.txt > $(NEGATIVE)/rc_cut/paths_estimated.txt
	$(call expect_failure,RC correlation with the estimated paths file cut at 300 kB, \
	  $(RC_LIMITS) python3 flow/kit/asap7/rc_correlation.py $(NEGATIVE)/rc_cut $(KIT_BUILD)/layer_rc.tcl \
	  $(RESULTS)/6_final.spef $(NEGATIVE)/rc_cut.txt $(NEGATIVE)/rc_cut_layers.txt, \
	  $(NEGATIVE)/rc_cut.txt)
	@echo "Every measurement failed on its bad input." | tee -a $(NEGATIVE)/negative.txt
	cp $(NEGATIVE)/negative.txt runs/measure/negative.txt

# ----------------------------------------------------------------------------
# Hand-off views of the routed block
# ----------------------------------------------------------------------------

# Each mode's constraints and timing model are written at each corner in
# sessions of their own, so that the reference registers of the port delays
# and every arc are that corner's. The kit has one extraction rule set, so
# both corners' SPEF are the same file.
VIEWS = $(PROJECT_ROOT)/build/views
VIEW_MODES = func shift

# SDC and Liberty views of mode $(1) at corner $(2) with libraries $(3)
define mode_views
	@echo "$(1) mode, $(2) corner: constraints"
	@ODB=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef SDC=constraints/$(1).sdc LIB_FILES="$(3)" \
	  OUT=$(VIEWS)/iwb_$(1)_$(2).sdc SLEWS=$(VIEWS)/work/iwb_$(1)_$(2)_slews.txt \
	  $(OPENROAD) flow/iwb/views/constraints.tcl > $(VIEWS)/logs/constraints_$(1)_$(2).log 2>&1
	@echo "$(1) mode, $(2) corner: timing model"
	@MODE=$(1) CORNER=$(2) LIB_FILES="$(3)" ODB=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef \
	  SDC=$(VIEWS)/iwb_$(1)_$(2).sdc SLEWS=$(VIEWS)/work/iwb_$(1)_$(2)_slews.txt WORK=$(VIEWS)/work \
	  OUT=$(VIEWS)/iwb_$(1)_$(2).lib $(OPENROAD) flow/iwb/views/timing_model.tcl \
	  > $(VIEWS)/logs/timing_model_$(1)_$(2).log 2>&1

endef

views: $(MEASURE_DEPENDS)
	@rm -rf $(VIEWS) && mkdir -p $(VIEWS)/logs $(VIEWS)/work
	cp $(RESULTS)/6_final.gds $(VIEWS)/iwb.gds
	for corner in slow fast; do cp $(RESULTS)/6_final.spef $(VIEWS)/iwb_$$corner.spef || exit 1; done
	@echo "LEF abstract and netlist"
	@ODB=$(RESULTS)/6_final.odb LEF=$(VIEWS)/iwb.lef NETLIST=$(VIEWS)/iwb.v \
	  $(OPENROAD) flow/iwb/views/abstract.tcl > $(VIEWS)/logs/abstract.log 2>&1
	@echo "pin map"
	@mkdir -p runs/views
	@ODB=$(RESULTS)/6_final.odb OUT=$(VIEWS)/pin_map.txt $(OPENROAD) flow/iwb/views/pin_map.tcl \
	  > $(VIEWS)/logs/pin_map.log 2>&1
	cp $(VIEWS)/pin_map.txt runs/views/pin_map.txt
	$(foreach mode,$(VIEW_MODES),$(call mode_views,$(mode),slow,$(SLOW_LIBS))$(call mode_views,$(mode),fast,$(FAST_LIBS)))
	ls -l $(VIEWS)

# ----------------------------------------------------------------------------
# Timing models against the block's own timing
# ----------------------------------------------------------------------------

# A few ports of each group: handshakes, the ends of the data buses, and
# scan_in[2], the one scan input without a port buffer. The limit is
# derived in doc/integration.rst.
VIEWS_CHECK_PORTS = ing_valid ing_data[0] ing_data[511] ing_dw_addr[54] ing_ready \
  iommu_trsp_valid iommu_trsp_pfn[39] iommu_inv_valid iommu_inv_page[0] iommu_treq_valid iommu_treq_page[44] \
  m_axi_wready m_axi_bvalid m_axi_bresp[1] m_axi_awvalid m_axi_wdata[0] m_axi_wdata[511] \
  s_axil_awvalid s_axil_wdata[0] s_axil_araddr[2] s_axil_rvalid s_axil_rdata[0] \
  scan_in[0] scan_in[2] scan_in[15] scan_out[0] scan_out[15]
VIEWS_CHECK_GROUPS = ing_ iommu_ m_axi_ s_axil_ scan_
VIEWS_LIMIT_PS = 5
VIEWS_CHECK = $(VIEWS)/check
VIEWS_RUN ?= commit $(shell git rev-parse --short HEAD), make views-check

# Block session of mode $(1) at corner $(2) with libraries $(3)
define port_timing
	@echo "$(1) mode, $(2) corner: block timing at the ports"
	@LIB_FILES="$(3)" ODB=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef \
	  SDC=$(VIEWS)/work/iwb_$(1)_$(2)_no_driver.sdc SLEWS=$(VIEWS)/work/iwb_$(1)_$(2)_slews.txt \
	  PORTS="$(VIEWS_CHECK_PORTS)" OUT=$(VIEWS_CHECK)/arcs_$(1)_$(2).txt \
	  $(OPENROAD) flow/iwb/views/port_timing.tcl > $(VIEWS_CHECK)/port_timing_$(1)_$(2).log 2>&1

endef

CHECK_MODEL = python3 flow/iwb/views/check_model.py --ports "$(VIEWS_CHECK_PORTS)" \
  --groups "$(VIEWS_CHECK_GROUPS)" --limit $(VIEWS_LIMIT_PS) --run "$(VIEWS_RUN)"
model_arguments = --model $(1) $(2) $(3) $(VIEWS_CHECK)/arcs_$(1)_$(2).txt $(VIEWS)/iwb_$(1)_$(2).sdc

# Reads the views that make views left; the report goes to runs/views.
views-check: $(MEASURE_DEPENDS)
	@for mode in $(VIEW_MODES); do for corner in slow fast; do \
	  for file in $(VIEWS)/iwb_$${mode}_$$corner.lib $(VIEWS)/work/iwb_$${mode}_$${corner}_no_driver.sdc \
	    $(VIEWS)/work/iwb_$${mode}_$${corner}_slews.txt; do \
	    [ -s $$file ] || { echo "$$file is missing: run make views first"; exit 1; }; \
	  done; done; done
	@rm -rf $(VIEWS_CHECK) runs/views/model_check.txt && mkdir -p $(VIEWS_CHECK) runs/views
	$(foreach mode,$(VIEW_MODES),$(call port_timing,$(mode),slow,$(SLOW_LIBS))$(call port_timing,$(mode),fast,$(FAST_LIBS)))
	@$(CHECK_MODEL) $(foreach mode,$(VIEW_MODES),$(foreach corner,slow fast, \
	  $(call model_arguments,$(mode),$(corner),$(VIEWS)/iwb_$(mode)_$(corner).lib))) \
	  --out $(VIEWS_CHECK)/model_check.txt; status=$$?; \
	if [ -s $(VIEWS_CHECK)/model_check.txt ]; then cp $(VIEWS_CHECK)/model_check.txt runs/views/; \
	else echo "model check: no report, exit status $$status" > runs/views/model_check.txt; fi; exit $$status

# The functional slow model with ing_valid's rising setup arc 50 ps larger
# must fail on that arc, and on nothing that the unchanged model passes.
# Runs after make views-check, on its block sessions.
NEGATIVE_VIEWS = $(VIEWS_CHECK)/negative

views-check-negative: $(MEASURE_DEPENDS)
	@[ -s $(VIEWS_CHECK)/arcs_func_slow.txt ] || { echo "run make views-check first"; exit 1; }
	@rm -rf $(NEGATIVE_VIEWS) && mkdir -p $(NEGATIVE_VIEWS) runs/views
	awk -f flow/iwb/views/shift_arc.awk -v pin=ing_valid -v type=setup_rising -v table=rise_constraint \
	  -v shift=50 $(VIEWS)/iwb_func_slow.lib > $(NEGATIVE_VIEWS)/iwb_func_slow.lib
	-@$(CHECK_MODEL) $(call model_arguments,func,slow,$(VIEWS)/iwb_func_slow.lib) \
	  --out $(NEGATIVE_VIEWS)/unchanged.txt > /dev/null
	@$(CHECK_MODEL) $(call model_arguments,func,slow,$(NEGATIVE_VIEWS)/iwb_func_slow.lib) \
	  --out $(NEGATIVE_VIEWS)/changed.txt > /dev/null; status=$$?; \
	grep "^FAIL func slow" $(NEGATIVE_VIEWS)/unchanged.txt > $(NEGATIVE_VIEWS)/unchanged_failures.txt; \
	grep "^FAIL func slow" $(NEGATIVE_VIEWS)/changed.txt > $(NEGATIVE_VIEWS)/changed_failures.txt; \
	added=$$(grep -v -x -F -f $(NEGATIVE_VIEWS)/unchanged_failures.txt $(NEGATIVE_VIEWS)/changed_failures.txt); \
	{ echo "Model check of the functional slow model with ing_valid's rising setup arc 50 ps larger"; \
	  echo "($(VIEWS_RUN)-negative): exit status $$status"; echo; \
	  grep "ing_valid" $(NEGATIVE_VIEWS)/changed.txt; echo; \
	  echo "Failures that the unchanged model does not have:"; echo "$${added:-none}"; echo; \
	  if [ $$status -ne 0 ] && [ "$$(echo "$$added" | grep -c .)" -eq 1 ] \
	    && echo "$$added" | grep -q "^FAIL func slow ing_valid setup rise: +"; then \
	    echo "The changed model failed on that arc alone, as it must."; \
	  else echo "THE CHANGED MODEL WAS NOT CAUGHT ON THAT ARC ALONE"; fi; \
	} | tee runs/views/model_check_negative.txt; \
	grep -q "as it must" runs/views/model_check_negative.txt

# ----------------------------------------------------------------------------
# Placed design and flow settings against the floorplan and scan targets
# ----------------------------------------------------------------------------

# One session reads the floorplan and the globally placed database and the
# settings as the flow's makefile resolves them. FLOW_CHECKS_STAGE is
# detailed when FLOW_CHECKS_ODB is a legalized database, and every cell is
# then held to the keep-outs. FLOW_CHECKS_RECORD, when given, receives a copy
# of the report.
FLOW_CHECKS        = $(WORK_HOME)/reports/flow_checks
FLOW_CHECKS_ODB   ?= $(RESULTS)/3_3_place_gp.odb
FLOW_CHECKS_STAGE ?= global
FLOW_CHECKS_RUN   ?= commit $(shell git rev-parse --short HEAD)
FLOW_CHECKS_DEPENDS = $(if $(filter command line,$(origin RESULTS)),kit,global_place)

# The specification's top signal layer, and its starting utilization taken
# to the nearest percent
TOP_SIGNAL_LAYER          = M7
UTILIZATION_TOLERANCE_PCT = 0.5

# Pin to port buffer, derived in doc/floorplan.rst
PORT_BUFFER_LIMIT_UM = 5

FLOW_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER IO_PLACER_H IO_PLACER_V \
  VIA_IN_PIN_MAX_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y FASTROUTE_TCL TAPCELL_TCL SET_RC_TCL
FLOW_FILES = $(sort $(shell find flow -name '*.tcl' -o -name '*.mk'))

# Session with placed database $(1), settings file $(2), utilization target
# $(3) and report $(4)
PLACED_CHECKS = FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb PLACED_ODB=$(strip $(1)) \
  PLACED_STAGE=$(FLOW_CHECKS_STAGE) SETTINGS=$(strip $(2)) UTILIZATION_TARGET_PCT=$(strip $(3)) \
  UTILIZATION_TOLERANCE_PCT=$(UTILIZATION_TOLERANCE_PCT) TOP_SIGNAL_LAYER=$(TOP_SIGNAL_LAYER) \
  PORT_BUFFER_LIMIT_UM=$(PORT_BUFFER_LIMIT_UM) \
  FLOW_FILES="$(FLOW_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) RUN="$(FLOW_CHECKS_RUN)" OUT=$(strip $(4)) \
  $(OPENROAD) flow/iwb/reports/placed_checks.tcl

flow-checks: $(FLOW_CHECKS_DEPENDS)
	@mkdir -p $(FLOW_CHECKS)
	@rm -f $(FLOW_CHECKS)/flow_checks.txt
	@$(ORFS) $(addprefix print-,$(FLOW_SETTINGS)) > $(FLOW_CHECKS)/settings.txt
	@$(call PLACED_CHECKS,$(FLOW_CHECKS_ODB),$(FLOW_CHECKS)/settings.txt,$(UTILIZATION_TARGET_PCT), \
	  $(FLOW_CHECKS)/flow_checks.txt) > $(FLOW_CHECKS)/flow_checks.log 2>&1; status=$$?; \
	if [ ! -s $(FLOW_CHECKS)/flow_checks.txt ]; then \
	  echo "flow checks: no report, exit status $$status"; tail -n 3 $(FLOW_CHECKS)/flow_checks.log; exit 1; \
	fi; \
	cat $(FLOW_CHECKS)/flow_checks.txt; \
	if [ -n "$(FLOW_CHECKS_RECORD)" ]; then cp $(FLOW_CHECKS)/flow_checks.txt $(FLOW_CHECKS_RECORD); fi; \
	[ $$status -eq 0 ] && grep -q "^FLOW CHECKS PASS$$" $(FLOW_CHECKS)/flow_checks.txt

# Each check on a bad input made outside the repository: the target passes
# only when every one of them fails. FLOW_CHECKS_NEGATIVE_RECORD, when given,
# receives a copy of the record.
FLOW_CHECKS_NEGATIVE = $(FLOW_CHECKS)/negative

# Runs the session on placed database $(3), settings $(4) and utilization
# target $(5), and passes only when check $(1) fails on bad input $(2)
define flow_check_failure
	@rm -f $(FLOW_CHECKS_NEGATIVE)/report.txt
	@$(call PLACED_CHECKS,$(3),$(4),$(5),$(FLOW_CHECKS_NEGATIVE)/report.txt) \
	  > $(FLOW_CHECKS_NEGATIVE)/last.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^FAIL  $(1) " $(FLOW_CHECKS_NEGATIVE)/report.txt; then \
	  verdict="failed as it must"; else verdict="DID NOT FAIL"; fi; \
	{ echo "$(1), $(2): exit status $$status, $$verdict"; \
	  if [ -s $(FLOW_CHECKS_NEGATIVE)/report.txt ]; then grep -E "^(FAIL|  )" $(FLOW_CHECKS_NEGATIVE)/report.txt; \
	  else tail -n 1 $(FLOW_CHECKS_NEGATIVE)/last.log; fi | sed 's/^/    /'; echo; \
	} | tee -a $(FLOW_CHECKS_NEGATIVE)/negative.txt; \
	[ "$$verdict" = "failed as it must" ]
endef

flow-checks-negative: $(FLOW_CHECKS_DEPENDS)
	@rm -rf $(FLOW_CHECKS_NEGATIVE) && mkdir -p $(FLOW_CHECKS_NEGATIVE)
	@printf "Flow checks on bad inputs, $(FLOW_CHECKS_RUN)\nWritten by make flow-checks-negative\n\n" \
	  > $(FLOW_CHECKS_NEGATIVE)/negative.txt
	@$(ORFS) $(addprefix print-,$(FLOW_SETTINGS)) > $(FLOW_CHECKS_NEGATIVE)/settings.txt
	@$(ORFS) MAX_ROUTING_LAYER=M8 $(addprefix print-,$(FLOW_SETTINGS)) > $(FLOW_CHECKS_NEGATIVE)/settings_m8.txt
	@PLACED_ODB=$(FLOW_CHECKS_ODB) DIR=$(FLOW_CHECKS_NEGATIVE) $(OPENROAD) tests/flow_checks/bad_inputs.tcl \
	  > $(FLOW_CHECKS_NEGATIVE)/bad_inputs.log 2>&1 || { tail -n 3 $(FLOW_CHECKS_NEGATIVE)/bad_inputs.log; exit 1; }
	$(call flow_check_failure,utilization,a target of 40%, \
	  $(FLOW_CHECKS_ODB),$(FLOW_CHECKS_NEGATIVE)/settings.txt,40)
	$(call flow_check_failure,keep-outs,a tap cell moved 0.5 um below a data macro, \
	  $(FLOW_CHECKS_NEGATIVE)/keep_out.odb,$(FLOW_CHECKS_NEGATIVE)/settings.txt,$(UTILIZATION_TARGET_PCT))
	$(call flow_check_failure,pin edges,ing_valid moved to the south edge, \
	  $(FLOW_CHECKS_NEGATIVE)/pin_edge.odb,$(FLOW_CHECKS_NEGATIVE)/settings.txt,$(UTILIZATION_TARGET_PCT))
	$(call flow_check_failure,port buffers,the buffer of s_axil_rdata[0] moved 30 um from its pin, \
	  $(FLOW_CHECKS_NEGATIVE)/port_buffer.odb,$(FLOW_CHECKS_NEGATIVE)/settings.txt,$(UTILIZATION_TARGET_PCT))
	$(call flow_check_failure,scan chains,chain 4 cut before position 300, \
	  $(FLOW_CHECKS_NEGATIVE)/scan_cut.odb,$(FLOW_CHECKS_NEGATIVE)/settings.txt,$(UTILIZATION_TARGET_PCT))
	$(call flow_check_failure,routing layers,MAX_ROUTING_LAYER=M8, \
	  $(FLOW_CHECKS_ODB),$(FLOW_CHECKS_NEGATIVE)/settings_m8.txt,$(UTILIZATION_TARGET_PCT))
	$(call flow_check_failure,macro facing,the east macro of data column 0 mirrored, \
	  $(FLOW_CHECKS_NEGATIVE)/macro_facing.odb,$(FLOW_CHECKS_NEGATIVE)/settings.txt,$(UTILIZATION_TARGET_PCT))
	@echo "Every flow check failed on its bad input." | tee -a $(FLOW_CHECKS_NEGATIVE)/negative.txt
	@if [ -n "$(FLOW_CHECKS_NEGATIVE_RECORD)" ]; then \
	  cp $(FLOW_CHECKS_NEGATIVE)/negative.txt $(FLOW_CHECKS_NEGATIVE_RECORD); fi

# ----------------------------------------------------------------------------
# Sign-off: the whole flow, the sign-off command and the project's checks
# ----------------------------------------------------------------------------

# Every check runs, and the target fails if any of them failed; the summary
# names each with its exit status. SIGNOFF_ARGS passes options such as
# --record to the sign-off command.
SIGNOFF_OUT     = $(PROJECT_ROOT)/build/signoff
SIGNOFF_THREADS ?= 10
SIGNOFF_ARGS    ?=
SIGNOFF_CHECKS  = measure reset-xcheck reset-xcheck-netlist flow-checks macro-clocks macro-clocks-negative
SIGNOFF_SUMMARY = $(PROJECT_ROOT)/build/signoff_summary.txt

.PHONY: signoff signoff-checks
signoff: final
	@rm -f $(SIGNOFF_SUMMARY)
	@signoff run signoff/iwb.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) \
	  > $(PROJECT_ROOT)/build/signoff_run.log 2>&1; status=$$?; \
	tail -n 40 $(PROJECT_ROOT)/build/signoff_run.log; \
	echo "signoff run: exit status $$status" >> $(SIGNOFF_SUMMARY)
	@$(MAKE) --no-print-directory scan-flush SCAN_FLUSH_ODB=$(RESULTS)/6_final.odb \
	  > $(PROJECT_ROOT)/build/signoff_scan_flush.log 2>&1; \
	echo "scan flush of the final netlist: exit status $$?" >> $(SIGNOFF_SUMMARY)
	@for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > $(PROJECT_ROOT)/build/signoff_$$check.log 2>&1; \
	  echo "$$check: exit status $$?" >> $(SIGNOFF_SUMMARY); \
	done
	@cat $(SIGNOFF_SUMMARY)
	@! grep -qv "exit status 0$$" $(SIGNOFF_SUMMARY)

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

test: reset-xcheck reset-xcheck-negative
	python3 -m unittest discover model
	tests/unit/run_ordering.sh 2
	tests/unit/run_xlat.sh 1
	signoff run signoff/iwb.toml --only lock,design,bench,coverage,mutants --out build/signoff_test

# Four-state simulation from unknown flops and memories: no link valid or
# ready is unknown once its domain's reset has ended. The negative run takes
# a copy of the RTL without the reset of one valid flop and must fail.
reset-xcheck:
	python3 tests/reset/xcheck.py --work build/reset_xcheck

reset-xcheck-negative:
	python3 tests/reset/xcheck.py --negative --work build/reset_xcheck_negative

# The final netlist of the flow, or another one given as NETLIST=
RESET_NETLIST = $(if $(NETLIST),$(NETLIST),$(RESULTS)/6_final.v)

reset-xcheck-netlist: $(if $(filter command line,$(origin NETLIST)),,final)
	python3 tests/reset/xcheck.py --netlist $(RESET_NETLIST) --libs "$(KIT_LIBS)" --work build/reset_xcheck_netlist

# Chains of the globally placed database, flushed in CI
scan-flush-placed: global_place
	python3 tests/scan/flush.py --odb $(RESULTS)/3_3_place_gp.odb --work build/scan_flush_placed \
	  --libs "$(KIT_LIBS)"

ci: kit-check test ci-flow early scan-flush-placed flow-checks

include model/murphi/model.mk

clean-flow:
	rm -rf $(WORK_HOME)
