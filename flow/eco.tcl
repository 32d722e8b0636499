source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

set block [ord::get_db_block]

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
# Registers whose clock pin sees more than 55 ps at the slow corner get an
# SLVT buffer of their own at their centre, one for each net.
set clock_slew_limit $::hmap_clock_slew_limit
set clock_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set slow_pins [dict create]
set buffered_pins {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $clock_slew_limit} {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin ne "NULL" && [$db_pin getNet] ne "NULL" && ![[$db_pin getNet] isDoNotTouch]} {
      dict lappend slow_pins [[$db_pin getNet] getName] $db_pin
      lappend buffered_pins $pin
    }
  }
}
set index 0
dict for {net_name pins} $slow_pins {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set buffer [odb::dbInst_create $block $clock_buffer_master eco_clock_buffer_$index]
  set net [odb::dbNet_create $block eco_clock_net_$index]
  $net setSigType CLOCK
  $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$block findNet $net_name]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  incr index
}
utl::info FLW 982 "ECO: $index clock buffers for [llength [concat {*}[dict values $slow_pins]]] register clock pins over $clock_slew_limit ps at the slow corner"

# The extracted parasitics have no wire for the new clock nets, so the hold
# repair would see these registers clocked too early. In a trial on run
# full-w6b's database it left three endpoints on them 1.1 to 7.5 ps short of
# hold once the block was routed and extracted again. Their clock pins take
# 20 ps of extra hold uncertainty for the repair, in the flow only.
if {[llength $buffered_pins]} {
  set_clock_uncertainty -hold 20 $buffered_pins
}

# REPAIR
# Slew and capacitance first, then hold. Slew and capacitance are repaired
# to 80% of their limits, as in the main flow, because the routing that
# follows changes every wire a little: in a trial on run full-w6b's database,
# a repair to the limits themselves left three pins up to 30 ps over them
# once the block was routed again.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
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
