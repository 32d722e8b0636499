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
RTL := design.json $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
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

$(STAMPS)/floorplan: $(STAMPS)/synth flow/outline.tcl flow/scan_swap.tcl flow/macros.tcl flow/taps.tcl flow/pdn.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(STAMPS)/place: $(STAMPS)/floorplan flow/pins.tcl flow/scan_stitch.tcl flow/supplies.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

# STAGES
$(RESULTS)/1_synth.odb: $(STAMPS)/synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan | $(RESULTS)/1_synth.odb
	$(ORFS) do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/place | $(RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $@

.PHONY: synth floorplan place global-place
synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
global-place: $(RESULTS)/3_3_place_gp.odb
place: $(RESULTS)/3_place.odb

# CI
# CI places at the slow corner only and stops after global placement. Its
# checks need no timing-driven or routability-driven placement, which would
# double the time of the step.
CI_SETTINGS = VARIANT=ci CORNERS=slow ORFS_ARGS="GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0"

.PHONY: ci-flow
ci-flow:
	$(MAKE) global-place $(CI_SETTINGS)
	$(MAKE) ci-check $(CI_SETTINGS)
	$(MAKE) ci-floorplan $(CI_SETTINGS)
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
# mutants and the goals.
.PHONY: ci-sources
ci-sources:
	python3 model/test_model.py
	tests/fourstate/run.sh
	signoff run signoff/hornachos_map.toml --only lock,design,bench,mutants,goals --out build/signoff/ci-sources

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
