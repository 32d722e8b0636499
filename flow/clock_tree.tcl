# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um, close to three times the
# resistance of M5, on which the tree is routed. The tree is sized for M5.
set_wire_rc -clock -layer $::env(HMAP_CLOCK_WIRE_LAYER)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# LOGIC BAND
# The band lies between the SRAM rows. Its centre is the root of the tree.
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set srams {}
set south_top [$core yMin]
set north_bottom [$core yMax]
set band_west [$core xMax]
set band_east [$core xMin]
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  lappend srams $inst
  set box [$inst getBBox]
  if {[$box yMax] < $core_middle} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
  set band_west [expr {min($band_west, [$box xMin])}]
  set band_east [expr {max($band_east, [$box xMax])}]
}
if {[llength $srams] == 0 || $north_bottom <= $south_top} {
  utl::error FLW 960 "no SRAM rows found, so the logic band is not defined"
}
set band_x [expr {($band_west + $band_east) / 2}]
set band_y [expr {($south_top + $north_bottom) / 2}]
utl::info FLW 961 [format "clock tree: band from y = %.2f to %.2f um, centre (%.2f, %.2f) um" \
  [expr {double($south_top) / $units}] [expr {double($north_bottom) / $units}] \
  [expr {double($band_x) / $units}] [expr {double($band_y) / $units}]]

# SRAM CLOCK PINS
# The SRAMs are taken off the clock while the tree is built and joined to
# the register tree afterwards, since the tree builder would give them a
# macro tree of their own that arrives well ahead of their registers.
set ::hmap_sram_clocks {}
foreach sram $srams {
  set pin [$sram findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 962 "[$sram getName] has no connected clk pin"
  }
  lappend ::hmap_sram_clocks [list [$sram getName] [[$pin getNet] getName]]
  $pin disconnect
}

# CLOCK GATES
# Every gate is SLVT, like the buffers around it, and stands at the centre
# of its registers.
set gates {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match ICG* $master_name]} {
    continue
  }
  set gate_master [[ord::get_db] findMaster $::env(HMAP_GATE_CELL)]
  if {$gate_master eq "NULL"} {
    utl::error FLW 969 "clock gate $::env(HMAP_GATE_CELL) not found"
  }
  $inst swapMaster $gate_master
  lappend gates $inst
}
set moved 0
foreach inst $gates {
  set gated [[$inst findITerm GCLK] getNet]
  set west {}
  foreach load [$gated getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set box [[$load getInst] getBBox]
    if {$west eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] west south east north
    } else {
      set west [expr {min($west, [$box xMin])}]
      set south [expr {min($south, [$box yMin])}]
      set east [expr {max($east, [$box xMax])}]
      set north [expr {max($north, [$box yMax])}]
    }
  }
  if {$west eq ""} {
    continue
  }
  set master [$inst getMaster]
  $inst setLocation [expr {($west + $east - [$master getWidth]) / 2}] \
    [expr {($south + $north - [$master getHeight]) / 2}]
  $inst setPlacementStatus PLACED
  incr moved
}
utl::info FLW 963 "clock tree: [llength $gates] clock gates made SLVT, $moved moved to the centres of their registers"

source $::env(HMAP_FLOW_DIR)/gate_clones.tcl

# CLOCK PORT AND TAP
# The divider takes the clock at the end of the trunk, ahead of the tree, so
# the cfg_clk tree, which starts one clock-to-output later, ends near the clk
# leaves. It is moved beside the tree's root and taken off the net while the
# tree is built, or latency balancing would delay it to the leaves. The
# clk_phase register and the reset synchronizers stay ordinary leaves, so
# that their ports are timed from the mean arrival like every other port.
set port [$block findBTerm clk]
set port_net [$port getNet]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set trunk_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set ::hmap_taps {}
set loads {}
set tap_east [$pin_box xMax]
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[regexp {^u_clock_reset[./]u_divider_flop$} [$inst getName]]} {
    lappend ::hmap_taps [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  } else {
    lappend loads $iterm
    if {[string match u_clock_reset* [$inst getName]]} {
      set tap_east [expr {max($tap_east, [[$inst getBBox] xMax])}]
    }
  }
}
if {[llength $::hmap_taps] != 1} {
  utl::error FLW 967 "expected the divider on the clock port, found [llength $::hmap_taps] taps"
}
set divider_cells [concat [lmap tap $::hmap_taps {lindex $tap 0}] [list u_clock_reset.u_cfg_clk_buffer]]
set offset 0
foreach name $divider_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {. /} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 968 "$name not found"
  }
  $inst setLocation [expr {$band_x + $offset}] [expr {$trunk_y + 2 * [[$inst getMaster] getHeight]}]
  $inst setPlacementStatus PLACED
  set offset [expr {$offset + [[$inst getMaster] getWidth]}]
}
utl::info FLW 964 "clock tree: [llength $::hmap_taps] tap ahead of the trunk: [join [lsort [lmap tap $::hmap_taps {lindex $tap 0}]] {, }]"

# GENERATED CLOCK SOURCES
# The tree builder moves a clock's driver to the centre of its loads. The
# buffer after the divider must stay beside the divider, whose weak output
# would otherwise drive the whole distance, so it is locked while the tree
# is built.
set ::hmap_locked {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  foreach pin [get_property $clock sources] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    $inst setPlacementStatus LOCKED
    lappend ::hmap_locked [$inst getName]
  }
}

# TRUNK
# Two SLVT buffers drive the trunk: the first just east of the taps, the
# second where the trunk turns north to the band's centre. The tree builder
# starts from the second buffer's net.
set trunk_master [[ord::get_db] findMaster $::env(HMAP_TRUNK_BUFFER)]
if {$trunk_master eq "NULL"} {
  utl::error FLW 965 "trunk buffer $::env(HMAP_TRUNK_BUFFER) not found"
}
set trunk_points [list [list $tap_east $trunk_y] [list [expr {$band_x - [$trunk_master getWidth] / 2}] $trunk_y]]
set ::hmap_trunk_nets [list [$port_net getName]]
set input_net $port_net
set stage 0
foreach point $trunk_points {
  incr stage
  set buffer [odb::dbInst_create $block $trunk_master clock_trunk_buffer_$stage]
  set output_net [odb::dbNet_create $block clock_trunk_$stage]
  $output_net setSigType CLOCK
  lassign $point x y
  $buffer setLocation $x [expr {$y - [$trunk_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output_net
    }
  }
  lappend ::hmap_trunk_nets [$output_net getName]
  set input_net $output_net
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $input_net
}
set ::hmap_tap_net [$input_net getName]

# Supplies are joined before the buffers are made dont_touch, since
# global_connect skips dont_touch instances.
source $::env(HMAP_FLOW_DIR)/supplies.tcl
set_dont_touch [get_cells clock_trunk_buffer_*]
utl::info FLW 966 [format "clock tree: trunk buffers %s at x = %.2f and %.2f um, y = %.2f um, %d loads on the root net" \
  [$trunk_master getName] [expr {double($tap_east) / $units}] [expr {double($band_x) / $units}] \
  [expr {double($trunk_y) / $units}] [llength $loads]]

# SPINE
# With HMAP_UPPER_TREE = spine, one SLVT buffer at the band's centre drives
# every clk gate directly over a wide net, in place of the three or four
# levels that the tree builder puts above the gates. The few free registers
# take the spine through a buffer at their centre. The tree builder then
# builds only the nets below the gates and that buffer, listed in -clk_nets,
# and post_cts.tcl balances those trees at their roots.
set ::hmap_tree_roots {}
if {$::env(HMAP_UPPER_TREE) eq "spine"} {
  set free_master [[ord::get_db] findMaster $::env(HMAP_FREE_BUFFER)]
  if {$free_master eq "NULL"} {
    utl::error FLW 973 "free buffer $::env(HMAP_FREE_BUFFER) not found"
  }

  # With no spine buffer named, the trunk's end net is the spine.
  set spine_buffer ""
  set spine_net $input_net
  if {$::env(HMAP_SPINE_BUFFER) ne ""} {
    set spine_master [[ord::get_db] findMaster $::env(HMAP_SPINE_BUFFER)]
    if {$spine_master eq "NULL"} {
      utl::error FLW 957 "spine buffer $::env(HMAP_SPINE_BUFFER) not found"
    }
    set spine_buffer [odb::dbInst_create $block $spine_master clock_spine_buffer]
    set spine_net [odb::dbNet_create $block clock_spine]
    $spine_net setSigType CLOCK
    $spine_buffer setLocation [expr {$band_x - [$spine_master getWidth] / 2}] $band_y
    $spine_buffer setPlacementStatus PLACED
    [$spine_buffer findITerm A] connect $input_net
    [$spine_buffer findITerm Y] connect $spine_net
    lappend ::hmap_trunk_nets clock_spine
  }

  set free_loads {}
  set ::hmap_free_nets {}
  foreach iterm [$input_net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $spine_buffer} {
      continue
    }
    set inst [$iterm getInst]
    $iterm disconnect
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $iterm connect $spine_net
      lappend ::hmap_tree_roots [list [$inst getName] CLK]
    } else {
      lappend free_loads $iterm
    }
  }
  # With HMAP_FREE_REGION above 0, the free registers are split on a grid of
  # squares of that size, and each square's registers take a buffer of their
  # own at their centre, so that no free register hangs on a long leaf.
  set free_groups [list $free_loads]
  if {$::env(HMAP_FREE_REGION) > 0} {
    set free_groups [region_groups $free_loads [expr {round($::env(HMAP_FREE_REGION) * $units)}] 1 0]
  }
  set suffix ""
  set index 0
  foreach group $free_groups {
    if {[llength $free_groups] > 1} {
      set suffix _[incr index]
    }
    set free_buffer [odb::dbInst_create $block $free_master clock_free_buffer$suffix]
    set free_net [odb::dbNet_create $block clock_free$suffix]
    $free_net setSigType CLOCK
    [$free_buffer findITerm A] connect $spine_net
    [$free_buffer findITerm Y] connect $free_net
    foreach iterm $group {
      $iterm connect $free_net
    }
    if {$::env(HMAP_FREE_REGION) > 0} {
      place_at_centre $free_buffer $group
    } else {
      # One buffer at the mean of its registers' origins
      set free_x 0
      set free_y 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        set free_x [expr {$free_x + $x}]
        set free_y [expr {$free_y + $y}]
      }
      $free_buffer setLocation [expr {$free_x / [llength $group]}] [expr {$free_y / [llength $group]}]
      $free_buffer setPlacementStatus PLACED
    }
    lappend ::hmap_tree_roots [list clock_free_buffer$suffix A]
    lappend ::hmap_free_nets clock_free$suffix
  }

  # REGION BUFFERS
  # With many gates on one net the spine's wire grows long, so the gates of
  # each square of HMAP_SPINE_REGION take the spine through a buffer at
  # their centre.
  set region_master [[ord::get_db] findMaster $::env(HMAP_REGION_BUFFER)]
  set gate_pins {}
  foreach iterm [$spine_net getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gate_pins $iterm
    }
  }
  set groups {}
  if {$::env(HMAP_SPINE_REGION) > 0} {
    set groups [region_groups $gate_pins [expr {round($::env(HMAP_SPINE_REGION) * $units)}] 1 0]
  }
  set index 0
  foreach group $groups {
    set buffer [odb::dbInst_create $block $region_master clock_region_buffer_[incr index]]
    set region_net [odb::dbNet_create $block clock_region_$index]
    $region_net setSigType CLOCK
    [$buffer findITerm A] connect $spine_net
    [$buffer findITerm Y] connect $region_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $region_net
    }
    place_at_centre $buffer $group
    lappend ::hmap_trunk_nets clock_region_$index
  }
  utl::info FLW 956 "clock tree: [llength $gate_pins] gates on $index region buffers"
  source $::env(HMAP_FLOW_DIR)/supplies.tcl

  # The cfg_clk nets are listed as well, since the builder leaves every
  # unlisted net alone.
  set tree_nets $::hmap_free_nets
  foreach root $::hmap_tree_roots {
    set inst [$block findInst [lindex $root 0]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      continue
    }
    foreach pin [get_property $clock sources] {
      set root [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm Y]
      lappend tree_nets [[$root getNet] getName]
      foreach load [[$root getNet] getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
          lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
        }
      }
    }
  }
  set ::env(CTS_ARGS) [linsert $::env(CTS_ARGS) end -clk_nets [join $tree_nets " "]]
  utl::info FLW 974 [format "clock tree: spine %s to %d gates, %d free registers on %d %s, %d nets for the tree builder" \
    [$spine_net getName] [expr {[llength $::hmap_tree_roots] - [llength $free_groups]}] [llength $free_loads] \
    [llength $free_groups] [$free_master getName] \
    [llength $tree_nets]]
}

# TRUNK RULE
# On the trunk's layers the wire is 0.16 um wide, five times the minimum,
# with double spacing. The deck allows no width that is an even multiple of
# the minimum (M6.W.3), and 0.16 um is the first wide entry of the layers'
# width table. The layers that reach the buffers' pins keep the default rule.
set tech [[ord::get_db] getTech]
set widths {}
set spacings {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set trunk_layer [expr {[$layer getName] in $::env(HMAP_TRUNK_LAYERS)}]
  lappend widths [$layer getName] [expr {($trunk_layer ? 5.0 : 1.0) * [$layer getWidth] / $units}]
  lappend spacings [$layer getName] [expr {($trunk_layer ? 2.0 : 1.0) * [$layer getSpacing] / $units}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach name $::hmap_trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}

# The tree builder would rebuild the trunk nets above its root, and the
# spine, so they are marked special while it runs. The tree step releases
# them.
set ::hmap_special_nets [lsearch -all -inline -not -exact $::hmap_trunk_nets $::hmap_tap_net]
if {$::env(HMAP_UPPER_TREE) eq "spine"} {
  set ::hmap_special_nets $::hmap_trunk_nets
}
foreach name $::hmap_special_nets {
  [$block findNet $name] setSpecial
}
