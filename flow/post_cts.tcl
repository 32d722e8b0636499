set block [ord::get_db_block]

# TRUNK AND TAPS
foreach name $::hmap_special_nets {
  [$block findNet $name] clearSpecial
}
set root_net [$block findNet $::hmap_tap_net]
foreach tap $::hmap_taps {
  lassign $tap name pin
  [[$block findInst $name] findITerm $pin] connect $root_net
}
foreach name $::hmap_locked {
  [$block findInst $name] setPlacementStatus PLACED
}

if {$::env(HMAP_LEAF_REACH) > 0} {
  source $::env(HMAP_FLOW_DIR)/leaf_reach.tcl
}

# CLOCK PIN SLEW
# The tree builder sizes each leaf net on the M5 estimate, and a few
# registers stand at the far end of a long leaf wire. In run full-w6c, 21
# register clock pins on 4 nets were over 55 ps at the slow corner once
# routed (worst 101.2 ps), and only the ECO stage buffered them, after the
# last hold repair that could see their wires; two of them then missed hold
# at sign-off. This step's estimate of those pins was 41.0 to 109.1 ps, and
# routing raised some by half (41.0 to 62.0 ps, 44.8 to 62.3 ps), so every
# register clock pin over HMAP_CTS_CLOCK_PIN_SLEW here gets a buffer now
# (flow/clock_pin_buffers.tcl), ahead of the balance, the repairs and the
# router, which all see it. The ECO keeps its own pass at 55 ps.
set ::clock_tree_built 1
source $::env(HMAP_SDC)
estimate_parasitics -placement
source $::env(HMAP_FLOW_DIR)/clock_pin_buffers.tcl
hmap_buffer_clock_pins $::env(HMAP_CTS_CLOCK_PIN_SLEW) $::env(HMAP_CLOCK_PIN_BUFFER) cts_clock_pin \
  $::hmap_trunk_nets
source $::env(HMAP_FLOW_DIR)/supplies.tcl

# TREE BALANCE
# The tree builder balances no tree against another when it is given its
# nets. Each tree below the spine is measured by the mean arrival at its
# registers, and every tree that is early gets a chain of SLVT buffers ahead
# of its root, until all come within a few ps of the latest.
if {$::env(HMAP_UPPER_TREE) eq "spine"} {
  estimate_parasitics -placement
  source $::env(HMAP_FLOW_DIR)/balance_trees.tcl
}

set_dont_touch [get_nets $::hmap_trunk_nets]
if {$::env(HMAP_UPPER_TREE) eq "spine"} {
  set_dont_touch [get_cells -quiet {clock_spine_buffer clock_free_buffer clock_free_buffer_* clock_region_buffer_*}]
}

# CONSTRAINTS
# The port delays follow the mean clock arrival, so the file is read again
# with the tree in place. The clock nets are estimated again once every
# clock is propagated, since the estimate leaves ideal clock nets without
# wire parasitics.
set ::clock_tree_built 1
source $::env(HMAP_SDC)
source $::env(HMAP_FLOW_DIR)/sram_hold_margin.tcl
estimate_parasitics -placement

# TIMING REPAIR
# The gates now stand at their registers, away from the logic that drives
# their enables, so slew is repaired first.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
source $::env(HMAP_FLOW_DIR)/test_ports_free.tcl
hmap_repair_design_all_modes repair_design_helper
repair_timing_helper -setup_margin $::env(HMAP_CTS_SETUP_MARGIN)

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

source $::env(HMAP_FLOW_DIR)/supplies.tcl
