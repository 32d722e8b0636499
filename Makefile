SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := place

FLOW_HOME ?= /opt/orfs/flow
VARIANT ?= base
WINDOW_COLUMNS ?= 8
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
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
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
# CI places at the slow corner only and stops after global placement.
.PHONY: ci-flow
ci-flow:
	$(MAKE) global-place VARIANT=ci CORNERS=slow
	$(MAKE) ci-check VARIANT=ci CORNERS=slow
	signoff run signoff/hornachos_map.toml --early $(WORK)/results/asap7/hornachos_map/ci/3_3_place_gp.odb

.PHONY: ci-check
ci-check:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_check.tcl RUN_LOG_NAME_STEM=ci_check HMAP_CHECK_DB=3_3_place_gp.odb
