set block [ord::get_db_block]
set ::hmap_chain_master [[ord::get_db] findMaster $::env(HMAP_CHAIN_BUFFER)]
if {$::hmap_chain_master eq "NULL"} {
  utl::error FLW 975 "chain buffer $::env(HMAP_CHAIN_BUFFER) not found"
}

# TREE SINKS
# The register and SRAM clock pins below a net, through the tree's buffers.
# The builder's dummy loads are left out.
set ::hmap_sink_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set ::hmap_sink_pins [get_full_name $pin] 1
}

proc tree_clock_pins {net} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match BUF* [get_property $cell ref_name]]} {
      set output [get_pins -of_objects $cell -filter "direction==output"]
      lappend pins {*}[tree_clock_pins [get_nets -of_objects $output]]
    } elseif {[dict exists $::hmap_sink_pins [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc tree_output_net {root} {
  lassign $root name pin_name
  set inst [[ord::get_db_block] findInst $name]
  return [sta::find_net [[[$inst getFirstOutput] getNet] getName]]
}

proc tree_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc measure_trees {} {
  set means {}
  foreach root $::hmap_tree_roots {
    lappend means [tree_mean $::hmap_tree_pins([lindex $root 0])]
  }
  return $means
}

# One more buffer between a tree's root pin and the net that feeds it.
proc add_chain_buffer {root} {
  lassign $root name pin_name
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin_name]
  set feed [$iterm getNet]
  set index [incr ::hmap_chain_count]
  set buffer [odb::dbInst_create $block $::hmap_chain_master clock_delay_$index]
  set net [odb::dbNet_create $block clock_delay_net_$index]
  $net setSigType CLOCK
  lassign [$inst getLocation] x y
  $buffer setLocation [expr {$x - $index % 8 * [$::hmap_chain_master getWidth]}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  return $buffer
}

array set ::hmap_tree_pins {}
foreach root $::hmap_tree_roots {
  set ::hmap_tree_pins([lindex $root 0]) [tree_clock_pins [tree_output_net $root]]
}
set ::hmap_chain_count 0
set tolerance $::env(HMAP_BALANCE_TOLERANCE)

# CHAINS
# The target is the latest tree's mean before any chain, since each chain
# also changes the load of the net above and a moving target is chased (in a
# trial with the regions' buffers, up to 411 ps with 250 chain buffers).
# Every early tree gets one buffer a round and the arrivals are estimated
# again. A tree takes another buffer only while it is short of the target by
# more than half of its own last stage.
set before [measure_trees]
set target [tcl::mathfunc::max {*}$before]
set means $before
set stage_delays [lrepeat [llength $::hmap_tree_roots] 15.0]
for {set round 0} {$round < $::env(HMAP_BALANCE_ROUNDS)} {incr round} {
  set added {}
  foreach root $::hmap_tree_roots mean $means delay $stage_delays {
    set short [expr {$target - $mean}]
    if {$short > $tolerance && $short > $delay / 2} {
      add_chain_buffer $root
      lappend added 1
    } else {
      lappend added 0
    }
  }
  if {[lsearch $added 1] < 0} {
    break
  }
  source $::env(HMAP_FLOW_DIR)/supplies.tcl
  estimate_parasitics -placement
  set measured [measure_trees]
  set stage_delays [lmap new $measured old $means delay $stage_delays flag $added {
    expr {$flag && $new - $old > 5.0 ? $new - $old : $delay}
  }]
  set means $measured
  utl::info FLW 979 [format "clock tree: round %d, %d chain buffers added, tree means %.1f to %.1f ps, target %.1f ps" \
    [expr {$round + 1}] [llength [lsearch -all $added 1]] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target]
}
set after $means
set spread [expr {[tcl::mathfunc::max {*}$after] - [tcl::mathfunc::min {*}$after]}]
if {$spread > 2 * $tolerance} {
  utl::warn FLW 978 [format "clock tree: tree means still %.1f ps apart after %d rounds" $spread $round]
}

foreach root $::hmap_tree_roots mean $before final $after {
  utl::info FLW 976 [format "clock tree: %-60s %5d registers, mean arrival %.1f ps, %.1f ps after balancing" \
    [lindex $root 0] [llength $::hmap_tree_pins([lindex $root 0])] $mean $final]
}
utl::info FLW 977 [format "clock tree: %d chain buffers; tree means from %.1f to %.1f ps, %.1f to %.1f ps before" \
  $::hmap_chain_count [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] \
  [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before]]
if {$::hmap_chain_count} {
  set_dont_touch [get_cells clock_delay_*]
}
