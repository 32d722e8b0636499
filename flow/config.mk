export DESIGN_NAME = hornachos_map
export PLATFORM    = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export HMAP_FLOW_DIR = $(PROJECT_DIR)/flow

# DESIGN
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))

# The RTL's default W is built unless WINDOW_COLUMNS is given, as for a trial.
export VERILOG_TOP_PARAMS = $(if $(WINDOW_COLUMNS),WINDOW_COLUMNS $(WINDOW_COLUMNS))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# TECHNOLOGY SET-UP
# The cell lists, Vt mix and routing layers are generated from the kit at
# build time. The top Makefile passes DONT_USE_CELLS again on the command
# line, because the platform file overwrites it.
TECH_MK = $(PROJECT_DIR)/build/tech/tech.mk
include $(TECH_MK)

# LAYER PARASITICS
# The fitted layer RC table replaces the platform's in every stage.
export LAYER_PARASITICS_FILE = $(HMAP_FLOW_DIR)/parasitics.tcl

# CORNERS
# The flow repairs at the slow and the fast corner. The SRAM has a typical
# view only, which is loaded at both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# Synthesis maps at the slow corner, for delay. The stock full-adder map and
# Yosys's own ABC pass are left out, since both give slower adders on this kit.
export CORNER         = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

# FLOORPLAN
export HMAP_UTILIZATION  = 46
export HMAP_ASPECT_RATIO = 1.5
export PRE_FLOORPLAN_TCL = $(HMAP_FLOW_DIR)/outline.tcl

export HMAP_CHANNEL        = 10.8
export MACRO_PLACEMENT_TCL = $(HMAP_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 0.54
export TAPCELL_TCL = $(HMAP_FLOW_DIR)/taps.tcl
export PDN_TCL     = $(HMAP_FLOW_DIR)/pdn.tcl

# SCAN
export HMAP_SCAN_CHAINS = 8
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HMAP_FLOW_DIR)/scan_stitch.tcl

# PINS
# Pins stand six tracks apart, so that a 64-bit bus leaves M4 tracks free
# between its pins for the wires that turn at the edge.
export PRE_IO_PLACEMENT_TCL = $(HMAP_FLOW_DIR)/pins.tcl
export PLACE_PINS_ARGS = -min_distance 0.288

# PLACEMENT
export PLACE_DENSITY   = 0.50
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(HMAP_FLOW_DIR)/supplies.tcl
export PRE_RESIZE_TCL = $(HMAP_FLOW_DIR)/place_fanout.tcl
export POST_RESIZE_TCL = $(HMAP_FLOW_DIR)/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(HMAP_FLOW_DIR)/supplies.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(HMAP_FLOW_DIR)/supplies.tcl

# REPAIR TO 80% OF EACH LIMIT
# Every repair_design of the flow works to 80% of the slew and capacitance
# limits. In run full-w6b the estimate before routing read M2 and M3 net
# capacitance 20 to 24% below extraction, and 76 pins exceeded the 320 ps
# slew limit at SS after routing.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# CLOCK TREE
include $(HMAP_FLOW_DIR)/clock.mk

# ROUTING AND FINISHING
include $(HMAP_FLOW_DIR)/route.mk
