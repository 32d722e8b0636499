# CLOCK TREE SETTINGS
export PRE_CTS_TCL  = $(HMAP_FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(HMAP_FLOW_DIR)/post_cts.tcl

# TRUNK
export HMAP_TRUNK_BUFFER ?= BUFx16f_ASAP7_75t_SL
export HMAP_TRUNK_LAYERS = M6 M7

# TREE
# CTS_ARGS replaces the flow's own arguments, so every one of them is given.
# Every clock buffer and clock gate is SLVT.
export HMAP_CLOCK_WIRE_LAYER = M5
# The gates are swapped to ICGx4, whose stronger output drives the first
# buffer of their trees (runs/cts-regions.rst).
export HMAP_GATE_CELL ?= ICGx4_ASAP7_75t_SL
export CTS_ARGS ?= -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -buf_list {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -root_buf BUFx16f_ASAP7_75t_SL
export HMAP_LEAF_REACH ?= 40

# GATE CLONES
# Sizes in um. Regions of 70 um made 55 gates, and their trees started
# earlier than the regions' buffers could feed them evenly
# (runs/cts-regions.rst).
export HMAP_GATE_REGION ?= 100
export HMAP_GATE_REGION_MIN ?= 40
export HMAP_GATE_ISOLATION ?= 100
export HMAP_SRAM_REGION ?= 100

# CLOCK PIN BUFFERS
# After the tree, a register clock pin over 40 ps at the slow corner in the
# placement estimate gets a buffer of its own; the ECO stage does the same at
# 55 ps on the extracted database. The specification's limit is 60 ps at TT,
# and routing raised some pins' slew by half over this step's estimate in
# run full-w6c (flow/post_cts.tcl).
export HMAP_CTS_CLOCK_PIN_SLEW = 40
# A BUFx4 gave 22 pins on one group 50.4 ps in a trial on run full-w6c's
# placement, no better than without it, so the buffer is the tree's BUFx12.
export HMAP_CLOCK_PIN_BUFFER = BUFx12_ASAP7_75t_SL
# The slow pins of one net are grouped within 20 um, one buffer a group. In
# run full-w6c the 22 slow pins of one feed net lay in a box of 16.4 by
# 7.0 um, and the next group on a net was 80 um away
# (flow/clock_pin_buffers.tcl).
export HMAP_CLOCK_PIN_GROUP = 20

# REPAIR AFTER THE TREE
# The flow reads no SDC at this step, so the post-tree script reads this one.
# The setup target is the stage margin of 75 ps with 5 ps of headroom. The
# SRAM clock pins take 23 ps of hold uncertainty (the SDC's 8 ps and 15 ps
# more), because the SRAM has a typical view only.
export SKIP_CTS_REPAIR_TIMING = 1
export HMAP_SDC = $(PROJECT_DIR)/constraints/func.sdc
export HMAP_CTS_SETUP_MARGIN = 80
export HOLD_SLACK_MARGIN = 10
export HMAP_SRAM_HOLD_UNCERTAINTY = 23

# SPINE
# HMAP_UPPER_TREE = spine drives the gates from one buffer at the band's
# centre through a buffer for each square of HMAP_SPINE_REGION um, and
# builder leaves the tree builder every level. An empty HMAP_SPINE_BUFFER
# hangs the regions' buffers on the trunk's end, which was 40 ps later in
# trial n2.
export HMAP_UPPER_TREE ?= spine
export HMAP_SPINE_BUFFER ?= BUFx24_ASAP7_75t_SL
export HMAP_REGION_BUFFER ?= BUFx16f_ASAP7_75t_SL
export HMAP_SPINE_REGION ?= 100
export HMAP_FREE_BUFFER = BUFx4_ASAP7_75t_SL
# Free registers (on no clock gate) split into squares of this size, each
# with its own free buffer; 0 keeps one free buffer for all of them. At 40
# (trial fr40) the latest sink moved to an SRAM clock 1.0 ps earlier, and a
# group of one register stayed 65 ps early after the balance, so it is off.
export HMAP_FREE_REGION ?= 0
export HMAP_CHAIN_BUFFER = BUFx2_ASAP7_75t_SL
export HMAP_BALANCE_TOLERANCE = 5
export HMAP_BALANCE_ROUNDS = 8
