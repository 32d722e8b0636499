set block [ord::get_db_block]
set chain_count $::env(HMAP_SCAN_CHAINS)

# SCAN FLOPS BY CLOCK
set cfg_names {}
foreach register [all_registers -clock cfg_clk -cells] {
  dict set cfg_names [[sta::sta_to_db_inst $register] getName] 1
}

set core_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[dict exists $cfg_names [$inst getName]]} {
    lappend cfg_flops [list $x $y $inst]
  } else {
    lappend core_flops [list $x $y $inst]
  }
}

# CHAIN COUNTS
# cfg_clk runs at half the shift clock in shift mode, so the configuration
# flops get their own chains, each no longer than half of a core chain.
set cfg_count [llength $cfg_flops]
set core_count [llength $core_flops]
for {set cfg_chains 1} {$cfg_chains < $chain_count} {incr cfg_chains} {
  set core_chains [expr {$chain_count - $cfg_chains}]
  set core_length [expr {$core_count / $core_chains}]
  set cfg_length [expr {($cfg_count + $cfg_chains - 1) / $cfg_chains}]
  if {2 * $cfg_length <= $core_length} {
    break
  }
}
if {$cfg_chains == $chain_count} {
  utl::error FLW 930 "$cfg_count configuration flops do not fit chains of half the core length"
}

# ORDER BY LOCATION
# Core chains take horizontal bands from south to north. Within a band, or
# over the whole core for the configuration chains, a chain runs in columns
# from west to east, up one column and down the next, so that each starts
# near its scan input on the west edge and ends near its output on the east.
proc serpentine {flops column_width} {
  set keyed {}
  foreach flop $flops {
    lassign $flop x y
    set column [expr {int(floor($x / $column_width))}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height [lindex $flop 2]]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set column_width 10.0
set chains {}
set by_height [lsort -real -index 1 $core_flops]
for {set band 0} {$band < $core_chains} {incr band} {
  set first [expr {$band * $core_count / $core_chains}]
  set last [expr {($band + 1) * $core_count / $core_chains - 1}]
  lappend chains [serpentine [lrange $by_height $first $last] $column_width]
}
for {set part 0} {$part < $cfg_chains} {incr part} {
  set first [expr {$part * $cfg_count / $cfg_chains}]
  set last [expr {($part + 1) * $cfg_count / $cfg_chains - 1}]
  lappend chains [serpentine [lrange [lsort -real -index 0 $cfg_flops] $first $last] $column_width]
}

# STITCHING
# SDFH has only QN, so the data is inverted at every stage of a chain.
proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 931 "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $output connect $net
  }
  return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  set net [port_net $block "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst]
  }

  # The outputs are tied low in the RTL until they are stitched here.
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  if {$tied ne "NULL"} {
    $port disconnect
    if {[llength [$tied getBTerms]] == 0} {
      foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {[llength [$tied getITerms]] == 0} {
        odb::dbNet_destroy $tied
      }
    }
  }
  $port connect $net

  set domain [expr {$index < $core_chains ? "clk" : "cfg_clk"}]
  puts $report "chain $index $domain [llength $chain] scan_in\[$index\] scan_out\[$index\]"
  foreach inst $chain {
    puts $report "  [$inst getName]"
  }
  incr index
}
close $report

set lengths {}
foreach chain $chains {
  lappend lengths [llength $chain]
}
utl::info FLW 932 "scan chains: $core_chains on clk, $cfg_chains on cfg_clk, lengths $lengths"
