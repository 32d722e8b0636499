source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

set block [ord::get_db_block]

# CELLS
# ORFS's global placement, resizer, clock-tree and global-route steps bar
# the cells of DONT_USE_CELLS, and load_design does not, so the ECO bars them
# here (the placement repair step does not either; see the flow notes). Without it, the ECO of
# run route-regions repaired slew with HB1xp67 cells, one of which drove
# 88 um of wire at 338.7 ps (limit 320 ps), and took HB1xp67 and HB4xp67
# cells, which the list bars, for its hold buffers.
set_dont_use $::env(DONT_USE_CELLS)

# CONSTRAINTS
# The ECO times the routed database's SDC, which the flow wrote from the
# specification's SDC once the tree was built, with the same SRAM hold margin
# as the tree step. The specification's SDC is not read a second time: it
# would replace input delays that have a reference pin, after which OpenSTA
# can crash (it did, in a trial on run full-w6b's database).
source $::env(HMAP_FLOW_DIR)/sram_hold_margin.tcl

# PARASITICS
# Every corner gets the extracted parasitics of the routed database, as in
# the final report.
define_process_corner -ext_model_index 0 X
proc extract_all_corners {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
extract_all_corners 5_4_eco_before

# The tree builder and the repairs work to the Liberty limit, not to the
# specification's 60 ps at a register's clock pin at TT. The ECO works to
# 55 ps at the slow corner: slew on a long leaf wire is about the same at SS
# and TT.
set ::hmap_clock_slew_limit 55

proc report_state {label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  utl::info FLW 980 [format "ECO %s: setup WNS %.1f ps, hold WNS %.1f ps" $label \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
  set over 0
  set worst 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $::hmap_clock_slew_limit} {
      incr over
    }
    set worst [expr {max($worst, $slew)}]
  }
  utl::info FLW 985 [format "ECO %s: %d register clock pins over %d ps at the slow corner, worst %.1f ps" \
    $label $over $::hmap_clock_slew_limit $worst]
  report_check_types -max_slew -max_capacitance -violators
}
report_state before

# CELLS BEFORE
# Each cell's master and place are kept, so that the nets of every new,
# resized or moved cell can be found after the repairs.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# INCREMENTAL ROUTING
# Fill is taken out so that new buffers find room, and put back afterwards.
remove_fillers
source $::env(HMAP_FLOW_DIR)/global_route.tcl
global_route -start_incremental

# CLOCK PIN SLEW
# Registers whose clock pin still sees more than 55 ps at the slow corner get
# an SLVT buffer of their own (flow/clock_pin_buffers.tcl), as in the
# clock-tree step, which does the same at its own limit.
source $::env(HMAP_FLOW_DIR)/clock_pin_buffers.tcl
set buffered_pins [hmap_buffer_clock_pins $::hmap_clock_slew_limit $::env(HMAP_CLOCK_PIN_BUFFER) eco_clock]

# The extracted parasitics have no wire for the new clock nets, and the new
# buffer's input is not in the old net's extracted network, so the repair
# can see these registers clocked too early: nearer the old driver's output
# than the far end of its wire. In run full-w6c, the repair worked to
# +10 ps with 20 ps of extra hold uncertainty on such pins, and sign-off
# then read -16.5 ps at FF on one of them, so the repair's view was 46.5 ps
# early. Their clock pins take 50 ps of extra hold uncertainty for the
# repair, in the flow only.
if {[llength $buffered_pins]} {
  set_clock_uncertainty -hold 50 $buffered_pins
}

# REPAIR
# Slew and capacitance first, then hold. Slew and capacitance are repaired
# to 80% of their limits, as in the main flow, because the routing that
# follows changes every wire a little: in a trial on run full-w6b's database,
# a repair to the limits themselves left three pins up to 30 ps over them
# once the block was routed again.
# The test ports' case analysis is lifted for it (flow/test_ports_free.tcl).
source $::env(HMAP_FLOW_DIR)/test_ports_free.tcl
hmap_repair_design_all_modes repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Every cell that was there before the ECO is locked while the new and
# resized cells are legalized, since a moved cell lands its pins on the
# routed wires of its new neighbours.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
# The nets of every new, resized or moved cell are counted for the record.
set changed_nets [dict create]
set new_cells 0
set resized_cells 0
set moved_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master x y
    lassign [$inst getLocation] new_x new_y
    if {$master ne [[$inst getMaster] getName]} {
      incr resized_cells
    } elseif {$x != $new_x || $y != $new_y} {
      incr moved_cells
    } else {
      continue
    }
  } else {
    incr new_cells
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
utl::info FLW 981 "ECO: $new_cells new, $resized_cells resized and $moved_cells moved cells on [dict size $changed_nets] nets"

# The global router gives the changed and new nets new guides; every other
# net keeps the guides of the main flow's global route.
global_route -end_incremental

# ROUTING
# Every signal net is routed again from its guides. Routing only the changed
# nets among the old wires failed three times on the routed database of run
# full-w6b: with the old guides kept, with cells locked, and with the guides
# of unchanged nets cleared, the router's first pass stood at 1,124,730
# markers at 30% of the die each time (runs/eco-trials.rst).
set routed_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr routed_nets
  }
}
utl::info FLW 983 "ECO: wires of $routed_nets signal nets removed; every signal net is routed again"
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 -drc_report_iter_step 5
if {![design_is_routed]} {
  error "the ECO left unrouted nets"
}
filler_placement $::env(FILL_CELLS)
source $::env(HMAP_FLOW_DIR)/supplies.tcl

# The database is written before the extraction, because extract_parasitics
# drops the router's patches from the wires. Run full-w6c wrote it after the
# extraction, and its sign-off found 37,200 M2 and 1,754 M3 min-area markers,
# and corner-spacing and via-enclosure markers, on wires without patches.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

extract_all_corners 5_4_eco_after
report_state after
