source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HMAP_REPORT_DB) $::env(HMAP_REPORT_SDC)
estimate_parasitics -placement
set corner [lindex $::env(CORNERS) 0]
set block [ord::get_db_block]

# CELL COUNTS
# Placed cells as sign-off counts them, without taps, fill and decap.
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts sram
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr counts tap
  } else {
    dict incr counts placed
    if {[regexp {^SDFH} $name]} { dict incr counts scan_flop }
    if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flop }
    if {[regexp {^ICG} $name]} { dict incr counts clock_gate }
    if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffer }
    if {[regexp {^(INV)} $name]} { dict incr counts inverter }
  }
}
set slvt 0
dict for {kind count} $counts {
  puts [format "count %-12s %7d" $kind $count]
}
foreach inst [$block getInsts] {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt }
}
puts [format "count %-12s %7d (%.1f%% of placed cells)" slvt $slvt [expr {100.0 * $slvt / [dict get $counts placed]}]]
report_design_area

# SLACK BY CLOCK
foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 1] {
  set clock [get_property $path endpoint_clock]
  set clock [expr {$clock in {"" NULL} ? "unclocked" : [get_full_name $clock]}]
  puts [format "setup worst slack %-8s %8.1f at %s" $clock [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# PORT BUDGETS
# The resets are left out, since they are bounded by set_max_delay alone.
foreach {label pattern} {
  equalizer eq_* apriori ldpc_apr_* extrinsic ldpc_ext_* axi axi_* phase clk_phase scan scan_*
} {
  foreach direction {input output} {
    set ports [get_ports $pattern -filter "direction==$direction"]
    set ports [lsearch -all -inline -not -regexp [lmap port $ports {get_full_name $port}] {resetn$}]
    if {[llength $ports] == 0} continue
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths -path_delay max -corner $corner $through [get_ports $ports]]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      puts [format "port %-10s %-6s worst slack %8.1f at %s" $label $direction [get_property $path slack] \
        [get_full_name [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]]]
    }
  }
}

# WORST PATHS
report_checks -path_delay max -corner $corner -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -corner $corner -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay max -corner $corner -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 -format end
report_checks -path_delay max -corner $corner -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner [lindex $::env(CORNERS) end] -group_path_count 5 -format end -digits 1
