SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := place

FLOW_HOME ?= /opt/orfs/flow
VARIANT ?= base
WINDOW_COLUMNS ?=
NUM_CORES ?= 8
CORNERS ?= slow fast

WORK := $(CURDIR)/build/flow
RESULTS := $(WORK)/results/asap7/hornachos_map/$(VARIANT)
REPORTS := $(WORK)/reports/asap7/hornachos_map/$(VARIANT)
STAMPS := $(WORK)/stamps/$(VARIANT)

# TECHNOLOGY SET-UP
TECH_MK := $(CURDIR)/build/tech/tech.mk

$(TECH_MK): flow/tech/make_tech.tcl
	FLOW_HOME=$(FLOW_HOME) tclsh flow/tech/make_tech.tcl build/tech

-include $(TECH_MK)

# ORFS
# DONT_USE_CELLS goes on the command line, because the platform overwrites it.
# ORFS runs its steps one at a time: under a parent's job server its synthesis
# steps race each other.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK) \
  FLOW_VARIANT=$(VARIANT) \
  NUM_CORES=$(NUM_CORES) \
  WINDOW_COLUMNS=$(WINDOW_COLUMNS) \
  CORNERS="$(CORNERS)" \
  TECH_MK=$(TECH_MK) \
  DONT_USE_CELLS="$(TECH_DONT_USE_CELLS)" \
  $(ORFS_ARGS)

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates.
# Each stamp holds a hash of the stage's own inputs and the stamp before it,
# and is rewritten only when that hash changes.
# The RTL is hashed file by file, so a change to the bench's entries in
# design.json does not rerun synthesis.
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := $(wildcard constraints/*.sdc)
SETTINGS = $(VARIANT) $(WINDOW_COLUMNS) $(CORNERS) $(ORFS_ARGS)

define stamp
@mkdir -p $(@D)
@{ echo "$(SETTINGS)"; sha256sum $(1); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

.PHONY: FORCE
FORCE:

$(STAMPS)/synth: $(RTL) $(SDC) $(TECH_MK) flow/config.mk FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(STAMPS)/floorplan: $(STAMPS)/synth flow/parasitics.tcl flow/layer_rc.tcl flow/outline.tcl flow/scan_swap.tcl flow/macros.tcl flow/taps.tcl flow/pdn.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(STAMPS)/place: $(STAMPS)/floorplan flow/pins.tcl flow/scan_stitch.tcl flow/supplies.tcl flow/place_fanout.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(STAMPS)/place-repair: $(STAMPS)/place flow/place_repair.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(STAMPS)/cts: $(STAMPS)/place-repair flow/clock.mk flow/clock_tree.tcl flow/post_cts.tcl flow/balance_trees.tcl \
  flow/gate_clones.tcl flow/leaf_reach.tcl flow/sram_hold_margin.tcl flow/clock_pin_buffers.tcl flow/test_ports_free.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(STAMPS)/global-route: $(STAMPS)/cts flow/route.mk flow/global_route.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(STAMPS)/eco: $(STAMPS)/global-route flow/eco.tcl flow/clock_pin_buffers.tcl flow/test_ports_free.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(STAMPS)/final: $(STAMPS)/eco flow/final_report.tcl flow/final_timing.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

# STAGES
$(RESULTS)/1_synth.odb: $(STAMPS)/synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan | $(RESULTS)/1_synth.odb
	$(ORFS) do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/place | $(RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Repair targets, in ps: each stage's setup margin of the specification
# (115 and 50) with 5 ps of headroom. The clock tree's is set in
# flow/clock.mk.
PLACE_SETUP_MARGIN := 120
GLOBAL_ROUTE_SETUP_MARGIN := 55

# Detailed routing runs on 14 threads, pinned, because it takes half of the
# whole flow's time and its result depends on the thread count.
ROUTE_CORES := 14

$(RESULTS)/3_5_place_dp.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc

$(RESULTS)/3_place.odb: $(STAMPS)/place-repair $(RESULTS)/3_5_place_dp.odb
	$(ORFS) do-3_6_place_repair_timing PRE_REPAIR_TIMING_POST_PLACE_TCL=$(CURDIR)/flow/place_repair.tcl \
	  HMAP_SETUP_MARGIN=$(PLACE_SETUP_MARGIN)
	cp $(RESULTS)/3_6_place_repair_timing.odb $@

$(RESULTS)/4_cts.odb: $(STAMPS)/cts | $(RESULTS)/3_place.odb
	$(ORFS) do-4_1_cts do-4_cts

$(RESULTS)/5_1_grt.odb: $(STAMPS)/global-route | $(RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt SETUP_SLACK_MARGIN=$(GLOBAL_ROUTE_SETUP_MARGIN)

$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route.sdc NUM_CORES=$(ROUTE_CORES)

# The ECO repairs slew and hold on the routed, extracted database, routes
# the nets that it changed, and hands its database on as 5_route.odb.
$(RESULTS)/5_route.odb: $(STAMPS)/eco | $(RESULTS)/5_3_fillcell.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco NUM_CORES=$(ROUTE_CORES)
	cp $(RESULTS)/5_4_eco.odb $@

# The final report writes the database, netlist and SPEF, and the GDS is
# streamed from its DEF with the platform's layer map.
FINAL := $(addprefix $(RESULTS)/6_final.,odb gds v sdc spef)

$(FINAL) &: $(STAMPS)/final | $(RESULTS)/5_route.odb
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

.PHONY: synth floorplan place global-place cts global-route route eco final
synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
global-place: $(RESULTS)/3_3_place_gp.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
global-route: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_3_fillcell.odb
eco: $(RESULTS)/5_route.odb
final: $(FINAL)

# HAND-OFF VIEWS
# The views are written from the final files as they stand, so make views
# never starts the flow: run make final first. Each timing model is written
# in a session of its own at SS, TT or FF, from the first SDC of VIEWS_SDC.
# The SPEF serves all three corners, because the kit has one set of
# extraction rules. The VIEWS_* settings can point the scripts at another
# routed design.
VIEWS ?= $(CURDIR)/build/views/$(VARIANT)
VIEWS_SOURCE ?= $(RESULTS)
VIEWS_CONFIG ?= $(CURDIR)/flow/config.mk
VIEWS_DESIGN ?= hornachos_map
VIEWS_SDC ?= $(CURDIR)/constraints/func.sdc $(CURDIR)/constraints/shift.sdc
VIEWS_CORNERS := SS TT FF

VIEWS_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(VIEWS_CONFIG) \
  FLOW_VARIANT=$(VARIANT) \
  NUM_CORES=$(NUM_CORES) \
  TECH_MK=$(TECH_MK) \
  WORK_HOME=$(VIEWS) \
  RESULTS_DIR=$(VIEWS_SOURCE) \
  LOG_DIR=$(VIEWS)/logs \
  REPORTS_DIR=$(VIEWS)/logs \
  OBJECTS_DIR=$(VIEWS)/work \
  HMAP_VIEW_DIR=$(VIEWS)

.PHONY: views
views:
	for file in odb gds v spef; do \
	  test -s $(VIEWS_SOURCE)/6_final.$$file || { echo "views: $(VIEWS_SOURCE)/6_final.$$file is missing"; exit 1; }; \
	done
	mkdir -p $(VIEWS)/work
	$(VIEWS_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_lef
	for corner in $(VIEWS_CORNERS); do \
	  $(VIEWS_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    HMAP_VIEW_CORNER=$$corner HMAP_VIEW_SDC=$(firstword $(VIEWS_SDC)); \
	done
	for file in gds v spef; do cp $(VIEWS_SOURCE)/6_final.$$file $(VIEWS)/$(VIEWS_DESIGN).$$file; done
	for sdc in $(VIEWS_SDC); do cp $$sdc $(VIEWS)/$(VIEWS_DESIGN)_$$(basename $$sdc); done

# The read-back compares the models' arcs with the block's own timing on the
# netlist, SPEF and SDC of the first mode, at the SDC's output load of 10 fF,
# within 1 ps for input checks and 10 ps for clock-to-output. The compared
# ports cover clk and cfg_clk, whose arcs start at the clk pin. Exactly the
# listed ports have no arcs: the scan controls, which both modes hold by case
# analysis, the low two bits of each address, which the interface ignores,
# and bit 0 of each response, which is always 0.
VIEWS_CHECK_INPUTS ?= eq_valid eq_data[0] ldpc_apr_data[0] axi_wdata[0] axi_arvalid scan_in[7]
VIEWS_CHECK_OUTPUTS ?= ldpc_ext_valid ldpc_ext_data[0] eq_ready axi_rdata[0] axi_bvalid scan_out[7]
VIEWS_UNTIMED_PORTS ?= scan_en scan_mode axi_awaddr[0] axi_awaddr[1] axi_araddr[0] axi_araddr[1] axi_bresp[0] axi_rresp[0]
VIEWS_GDS_EMPTY ?= fakeram_256x64

.PHONY: check-views
check-views:
	mkdir -p $(VIEWS)/work
	$(VIEWS_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_views.tcl RUN_LOG_NAME_STEM=check_views \
	  HMAP_CHECK_MODES="$(basename $(notdir $(VIEWS_SDC)))" \
	  HMAP_CHECK_INPUTS="$(VIEWS_CHECK_INPUTS)" \
	  HMAP_CHECK_OUTPUTS="$(VIEWS_CHECK_OUTPUTS)" \
	  HMAP_CHECK_UNTIMED_PORTS="$(VIEWS_UNTIMED_PORTS)" \
	  HMAP_CHECK_GDS_EMPTY="$(VIEWS_GDS_EMPTY)" \
	  HMAP_CHECK_LOAD=10 \
	  HMAP_CHECK_CHECK_TOLERANCE=1 \
	  HMAP_CHECK_OUTPUT_TOLERANCE=10

# SIGN-OFF
# The sign-off configuration reads the base variant's files. Its verdict does
# not stop the own checks and the hand-off views, which end the run, and the
# target fails at the end if any of them failed.
SIGNOFF_OUT := build/signoff/hornachos_map

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff: final
	$(if $(filter base,$(VARIANT)),,$(error signoff/hornachos_map.toml reads the base variant, so run make signoff without VARIANT))
	mkdir -p $(dir $(SIGNOFF_OUT))
	status=0; signoff run signoff/hornachos_map.toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=$$?; echo $$status > $(SIGNOFF_OUT).status
	$(MAKE) --no-print-directory -k own-checks views check-views
	exit $$(cat $(SIGNOFF_OUT).status)

# OWN CHECKS
# Each prints PASS or FAIL lines and leaves its log in $(WORK)/logs. The stage
# margins read the sign-off report for the extracted slack, so they come after
# a full sign-off run.
OWN_CHECKS := ci-floorplan check-cells-placed check-cells-final reset-reach check-clock-tree \
  check-clock-tree-routed check-slvt-share check-stage-margins fit-layer-rc check-rc-correlation scan-shift

.PHONY: own-checks $(OWN_CHECKS)
own-checks: $(OWN_CHECKS)

# The barred-cell item of the floorplan and scan check, on the repaired
# placement and on the final database, which hold every cell that a repair,
# the clock tree or the ECO added after global placement.
.PHONY: check-cells-placed check-cells-final
check-cells-placed:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_cells_placed \
	  HMAP_CHECK_DB=3_place.odb HMAP_CHECK_ITEMS=cells

check-cells-final:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_cells_final \
	  HMAP_CHECK_DB=6_final.odb HMAP_CHECK_ITEMS=cells

# The scan shift simulation flushes every chain of the final netlist.
scan-shift:
	tests/scan/run.sh $(RESULTS)/6_final.odb

check-clock-tree:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_clock_tree.tcl RUN_LOG_NAME_STEM=check_clock_tree_cts \
	  HMAP_DB=$(RESULTS)/4_cts.odb

check-clock-tree-routed:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_clock_tree.tcl RUN_LOG_NAME_STEM=check_clock_tree_final \
	  HMAP_DB=$(RESULTS)/6_final.odb HMAP_SPEF=$(RESULTS)/6_final.spef

# A report, not a check: the stages of the latest clk sink's path and the
# floor that distance and wire RC set on its insertion delay.
.PHONY: clock-floor
clock-floor:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_clock_floor.tcl RUN_LOG_NAME_STEM=clock_floor \
	  HMAP_DB=$(RESULTS)/6_final.odb HMAP_SPEF=$(RESULTS)/6_final.spef

check-slvt-share:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_slvt_share.tcl RUN_LOG_NAME_STEM=check_slvt_share \
	  HMAP_DB=$(RESULTS)/6_final.odb

check-stage-margins:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_stage_margins.tcl RUN_LOG_NAME_STEM=check_stage_margins \
	  HMAP_SIGNOFF_REPORT=$(CURDIR)/$(SIGNOFF_OUT)/report.json

# The fit of a sign-off run goes beside the database. make layer-rc writes it
# to flow/layer_rc.tcl, the table that the correlation check judges.
fit-layer-rc:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/fit_layer_rc.tcl RUN_LOG_NAME_STEM=fit_layer_rc \
	  HMAP_DB=$(RESULTS)/6_final.odb HMAP_LAYER_RC_OUT=$(RESULTS)/layer_rc.tcl

check-rc-correlation:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_rc_correlation.tcl RUN_LOG_NAME_STEM=check_rc_correlation \
	  HMAP_DB=$(RESULTS)/6_final.odb HMAP_SPEF=$(RESULTS)/6_final.spef

.PHONY: layer-rc
layer-rc: $(FINAL)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/fit_layer_rc.tcl RUN_LOG_NAME_STEM=layer_rc \
	  HMAP_DB=$(RESULTS)/6_final.odb HMAP_LAYER_RC_OUT=$(CURDIR)/flow/layer_rc.tcl

# SINGLE ORFS STEPS
# For working on one step of a variant: make orfs VARIANT=name ORFS_TARGETS="do-4_1_cts".
.PHONY: orfs
orfs:
	$(ORFS) $(ORFS_TARGETS)

# CI
# CI places at the slow corner only and stops after global placement. Its
# checks need no timing-driven or routability-driven placement, which would
# double the time of the step.
CI_SETTINGS = VARIANT=ci CORNERS=slow ORFS_ARGS="GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0"

# The reset reach check needs only the netlist, so it runs beside placement,
# and the three checks of the placed database run side by side.
.PHONY: ci-flow ci-placed ci-early
ci-flow:
	$(MAKE) synth $(CI_SETTINGS)
	$(MAKE) -k -j2 --output-sync=recurse reset-reach ci-placed $(CI_SETTINGS)

ci-placed:
	$(MAKE) global-place $(CI_SETTINGS)
	$(MAKE) -k -j3 --output-sync=recurse ci-check ci-floorplan ci-early $(CI_SETTINGS)

ci-early:
	signoff run signoff/hornachos_map.toml --early $(WORK)/results/asap7/hornachos_map/ci/3_3_place_gp.odb \
	  --out build/signoff/ci-early

.PHONY: ci-floorplan
ci-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan HMAP_CHECK_DB=3_3_place_gp.odb

# CI runs its two halves side by side: the sources on a few threads and the
# flow on eight.
.PHONY: ci
ci:
	$(MAKE) -k -j2 --output-sync=recurse ci-sources ci-flow

# The sources' half of CI: the model's own check, the four-state simulation,
# and the sign-off command on the lock, the design, the testbench, its
# coverage and mutants. The goals are left to make signoff, since the
# outline's goal needs a layout.
.PHONY: ci-sources
ci-sources:
	python3 model/test_model.py
	tests/fourstate/run.sh
	signoff run signoff/hornachos_map.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-sources

# RESET REACH
# Lists the register and gate pins that each reset pin reaches in the
# synthesized netlist, and fails on any beyond its synchronizer.
.PHONY: reset-reach
reset-reach:
	@mkdir -p $(REPORTS)
	HMAP_NETLIST=$(RESULTS)/1_2_yosys.v HMAP_SDC=$(CURDIR)/constraints/func.sdc \
	  SLOW_LIB_FILES="$$($(ORFS) -s print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES: //')" \
	  sta -no_init -no_splash -exit scripts/check_reset_reach.tcl 2>&1 | grep -v '^\[WARNING STA-1212\]' | tee $(REPORTS)/reset_reach.log

.PHONY: ci-check
ci-check:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_check.tcl RUN_LOG_NAME_STEM=ci_check HMAP_CHECK_DB=3_3_place_gp.odb

# PLACED TIMING AND COUNTS
# This reports on the database as it stands and builds nothing.
.PHONY: place-report
place-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=place_report \
	  HMAP_REPORT_DB=3_place.odb HMAP_REPORT_SDC=3_place.sdc

# SUPPLY SOURCES
# The feed points of the drop analysis, from the bumps above the block.
.PHONY: power-sources
power-sources:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/bump_sources.tcl RUN_LOG_NAME_STEM=bump_sources \
	  HMAP_SOURCE_DB=2_floorplan.odb
	cp $(REPORTS)/power_sources.toml signoff/power_sources.toml

# LAYOUT PICTURE
IMAGE_STAGE ?= 3_place
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
IMAGE_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT_LEF)/fakeram_256x64.lef

$(REPORTS)/$(IMAGE_STAGE).png: $(RESULTS)/$(IMAGE_STAGE).odb flow/layout_image.py
	$(ORFS) $(IMAGE_STAGE).odb.def
	IMAGE_DEF=$(RESULTS)/$(IMAGE_STAGE).odb.def IMAGE_PNG=$@ IMAGE_LEFS="$(IMAGE_LEFS)" \
	  klayout -b -r flow/layout_image.py

runs/layout.png: $(REPORTS)/$(IMAGE_STAGE).png
	cp $< $@

.PHONY: layout-image
layout-image: $(REPORTS)/$(IMAGE_STAGE).png
