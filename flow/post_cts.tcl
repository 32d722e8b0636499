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

# SRAM CLOCKS
# Each SRAM gets a clock buffer of its own beside its clock pin, because the
# pin's 25 fF would slow a whole leaf net. The buffer is fed from the net
# that drives the nearest leaf buffer below the SRAM's own gate, so the SRAM
# is clocked at the level of that gate's registers.
proc clock_leaf_nets {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend leaves {*}[clock_leaf_nets [$output getNet]]
    } else {
      incr sinks
    }
  }
  if {$sinks > 0} {
    lappend leaves $net
  }
  return $leaves
}

set leaves [dict create]
foreach entry $::hmap_sram_clocks {
  set gated_name [lindex $entry 1]
  if {![dict exists $leaves $gated_name]} {
    dict set leaves $gated_name [clock_leaf_nets [$block findNet $gated_name]]
  }
}

set sram_buffer_master [[ord::get_db] findMaster $::env(HMAP_SRAM_CLOCK_BUFFER)]
set units [$block getDbUnitsPerMicron]
set index 0
foreach entry $::hmap_sram_clocks {
  lassign $entry name gated_name
  set pin [[$block findInst $name] findITerm clk]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  foreach leaf [dict get $leaves $gated_name] {
    set driver [[$leaf getFirstOutput] getInst]
    set box [$driver getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_driver $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 970 "no clock leaf found below $gated_name for $name"
  }
  set feed $best
  if {[string match BUF* [[$best_driver getMaster] getName]]} {
    foreach iterm [$best_driver getITerms] {
      if {[$iterm isInputSignal]} {
        set feed [$iterm getNet]
      }
    }
  }
  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$index]
  set sram_net [odb::dbNet_create $block sram_clock_$index]
  $sram_net setSigType CLOCK
  $buffer setLocation [expr {$pin_x - [$sram_buffer_master getWidth] / 2}] [expr {$pin_y - [$sram_buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $feed
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $sram_net
    }
  }
  $pin connect $sram_net
  utl::info FLW 971 [format "clock tree: %s clk on %s, fed from %s, %.1f um from the nearest leaf buffer" \
    $name [$buffer getName] [$feed getName] [expr {double($best_distance) / $units}]]
  incr index
}

# The buffers' feeds can be long wires now.
# The trunk and the spine are held special again while the clock nets are
# repaired, which would otherwise try to buffer them.
estimate_parasitics -placement
foreach name $::hmap_special_nets {
  [$block findNet $name] setSpecial
}
repair_clock_nets
foreach name $::hmap_special_nets {
  [$block findNet $name] clearSpecial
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
  source $::env(HMAP_FLOW_DIR)/sram_clock_level.tcl
}

set_dont_touch [get_nets $::hmap_trunk_nets]
if {$::env(HMAP_UPPER_TREE) eq "spine"} {
  set_dont_touch [get_cells {clock_spine_buffer clock_free_buffer}]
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
repair_design_helper
repair_timing_helper -setup_margin $::env(HMAP_CTS_SETUP_MARGIN)

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

source $::env(HMAP_FLOW_DIR)/supplies.tcl
