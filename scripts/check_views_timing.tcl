set design $::env(HMAP_CHECK_DESIGN)
set corner $::env(HMAP_CHECK_CORNER)
set part $::env(HMAP_CHECK_PART)

proc report {passed text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $text"
}

proc value {key number} {
  puts [format "VALUE %s %.3f" $key $number]
}

# Warnings from reading a view mean that it does not match the others.
proc quietly {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set log [sta::redirect_string_end]
  if {$status} {
    append log "\n$message"
  }
  return [lsearch -all -inline -regexp [split $log "\n"] {^(Warning|Error)}]
}

# ARC MEASUREMENT
# Both parts measure the same figures: the setup and hold margin of an input
# against the clock at its port, and the arrival at an output after the
# clock edge. An input's margin is taken from its slack and its own arrival,
# so input delays and reference pins drop out. Setup is captured one period
# after launch and hold at the launch edge.
proc measure_input {port} {
  foreach rise_fall {rise fall} {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -${rise_fall}_from [get_ports $port] -path_delay $delay]
      if {[llength $paths] != 1} {
        report 0 "$::part $::corner: no $check path from $port ($rise_fall)"
        continue
      }
      set path [lindex $paths 0]
      set clock [get_property $path endpoint_clock]
      if {$clock in {"" NULL}} {
        report 0 "$::part $::corner: $port ($rise_fall) reaches no clocked endpoint"
        continue
      }
      set arrival [get_property [lindex [get_property $path points] 0] arrival]
      set slack [get_property $path slack]
      if {$check eq "setup"} {
        value setup_$rise_fall/$port [expr {[get_property $clock period] - $slack - $arrival}]
      } else {
        value hold_$rise_fall/$port [expr {$arrival - $slack}]
      }
    }
  }
}

proc measure_output {port} {
  foreach rise_fall {rise fall} {
    set paths [find_timing_paths -from [all_clocks] -${rise_fall}_to [get_ports $port] -path_delay max]
    if {[llength $paths] != 1} {
      report 0 "$::part $::corner: no path to $port ($rise_fall)"
      continue
    }
    set path [lindex $paths 0]
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
      report 0 "$::part $::corner: $port is reached from input [get_full_name $start], so it has no clock-to-output arc to compare"
      continue
    }
    value clock_to_output_$rise_fall/$port [get_property [lindex [get_property $path points] end] arrival]
  }
}

# TIMING MODEL
if {$part eq "liberty"} {
  set library_file $::env(HMAP_CHECK_FILE)
  set problems [quietly {read_liberty $library_file}]
  report [expr {[llength $problems] == 0}] "liberty $corner: read [file tail $library_file] [join $problems {; }]"
  set libraries [get_libs *]
  set library_names [lmap library $libraries {get_name $library}]
  report [expr {$library_names eq [list ${design}_$corner]}] "liberty $corner: library $library_names, expected ${design}_$corner"
  set cells [get_lib_cells */*]
  report [expr {[llength $cells] == 1 && [get_name [lindex $cells 0]] eq $design}] \
    "liberty $corner: cells [lmap cell $cells {get_name $cell}], expected $design"
  if {[llength $cells] != 1} {
    puts "END $part"
    exit
  }
  set cell [lindex $cells 0]

  # Corner conditions
  set channel [open $library_file]
  set header [read $channel 4000]
  close $channel
  set conditions {}
  foreach name {nom_voltage nom_temperature} {
    if {[regexp "$name\\s*:\\s*(\[-0-9.\]+)" $header -> number]} {
      lappend conditions $number
    }
  }
  lassign $::env(HMAP_CHECK_CONDITIONS) voltage temperature
  report [expr {[llength $conditions] == 2 && abs([lindex $conditions 0] - $voltage) < 1e-3
                && abs([lindex $conditions 1] - $temperature) < 1e-3}] \
    "liberty $corner: nominal [join $conditions { V, }] C, the kit's $corner libraries are at $voltage V, $temperature C"

  # Ports
  set signal_pins {}
  set supply_pins {}
  set buses {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} {
      lappend supply_pins [$port name]
    } elseif {[$port is_bus]} {
      set members [$port member_iterator]
      set bits {}
      while {[$members has_next]} {
        set member [$members next]
        lappend signal_pins [$member name]
        regexp {\[([0-9]+)\]$} [$member name] -> index
        lappend bits $index
      }
      $members finish
      dict set buses [$port name] [list [lindex $bits 0] [lindex $bits end]]
    } else {
      lappend signal_pins [$port name]
    }
  }
  $iterator finish
  set expected_pins $::env(HMAP_CHECK_SIGNAL_PORTS)
  set missing {}
  foreach name $expected_pins {
    if {$name ni $signal_pins} {
      lappend missing $name
    }
  }
  set extra {}
  foreach name $signal_pins {
    if {$name ni $expected_pins} {
      lappend extra $name
    }
  }
  report [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
    "liberty $corner: [llength $signal_pins] signal pins, [llength $expected_pins] ports in the database\
     (missing [lrange $missing 0 4], extra [lrange $extra 0 4])"
  report [expr {[lsort $supply_pins] eq [lsort $::env(HMAP_CHECK_SUPPLY_PORTS)]}] \
    "liberty $corner: supply pg_pins [lsort $supply_pins], expected [lsort $::env(HMAP_CHECK_SUPPLY_PORTS)]"

  # Arcs
  set arc_pins {}
  set clock_pins {}
  set arc_count 0
  foreach arc_set [$cell timing_arc_sets] {
    incr arc_count
    set from [$arc_set from]
    set to [$arc_set to]
    if {$to ne "NULL"} {
      dict set arc_pins [$to name] 1
    }
    if {$from ne "NULL"} {
      dict set arc_pins [$from name] 1
      if {[$arc_set role] in {setup hold "Reg Clk to Q"}} {
        dict set clock_pins [$from name] 1
      }
    }
  }
  set clock_pins [dict keys $clock_pins]
  # A port lacks arcs exactly if it is listed by name or pattern.
  set without {}
  set unexpected {}
  set listed_with_arcs {}
  foreach name $signal_pins {
    set listed 0
    foreach pattern $::env(HMAP_CHECK_UNTIMED_PORTS) {
      if {$name eq $pattern || [string match $pattern $name]} {
        set listed 1
        break
      }
    }
    if {[dict exists $arc_pins $name]} {
      if {$listed} {
        lappend listed_with_arcs $name
      }
      continue
    }
    lappend without $name
    if {!$listed} {
      lappend unexpected $name
    }
  }
  report [expr {$arc_count > 0 && [llength $unexpected] == 0 && [llength $listed_with_arcs] == 0}] \
    "liberty $corner: $arc_count arc sets on clock [join $clock_pins {, }], arcs on every port\
     but [join $::env(HMAP_CHECK_UNTIMED_PORTS) {, }] (also without: [lrange $unexpected 0 4],\
     listed but with arcs: [lrange $listed_with_arcs 0 4])"
  if {[llength $without]} {
    set groups [dict create]
    foreach name $without {
      dict incr groups [regsub {\[[0-9]+\]$} $name {}]
    }
    puts "INFO liberty $corner: no arcs on [dict size $groups] port names, [join [lmap {name count} $groups {format %s(%d) $name $count}] { }]"
  }

  # Wrapper
  # The model is timed as the top will time it, as a cell in a netlist with
  # the specification's output load.
  set wrapper $::env(HMAP_CHECK_WORK)/wrapper_$corner.v
  set declarations {}
  set connections {}
  set names [dict keys $buses]
  foreach name $signal_pins {
    if {![regexp {\[[0-9]+\]$} $name]} {
      lappend names $name
    }
  }
  foreach name $names {
    set direction [expr {[get_property [lindex [get_lib_pins */$design/$name] 0] direction] eq "output" ? "output" : "input"}]
    set range [expr {[dict exists $buses $name] ? "\[[join [dict get $buses $name] :]\] " : ""}]
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
  }
  set channel [open $wrapper w]
  puts $channel "module views_wrapper ([join $names {, }]);"
  puts $channel [join $declarations "\n"]
  puts $channel "  $design u_block (\n[join $connections ",\n"]\n  );"
  puts $channel "endmodule"
  close $channel
  set problems [quietly {read_verilog $wrapper; link_design views_wrapper}]
  report [expr {[llength $problems] == 0}] "liberty $corner: linked in a wrapper [join $problems {; }]"

  # The clock must be propagated. With an ideal clock the tool takes the
  # model's clock tree path out of every arc.
  foreach name $clock_pins {
    create_clock -name $name -period 10000 [get_ports $name]
  }
  set_propagated_clock [all_clocks]
  set_input_delay 0 -clock [lindex $clock_pins 0] [get_ports $::env(HMAP_CHECK_INPUTS)]
  set_output_delay 0 -clock [lindex $clock_pins 0] [all_outputs]
  set_load $::env(HMAP_CHECK_LOAD) [all_outputs]
}

# NETLIST, PARASITICS AND CONSTRAINTS
if {$part eq "block"} {
  set problems [quietly {
    foreach library $::env(HMAP_CHECK_LIBRARIES) {
      read_liberty $library
    }
  }]
  # The kit's own libraries give Warning 1212 (a timing group on an output).
  set problems [lsearch -all -inline -not -regexp $problems {^Warning 1212:}]
  report [expr {[llength $problems] == 0}] "block $corner: read [llength $::env(HMAP_CHECK_LIBRARIES)] libraries [join $problems {; }]"

  set problems [quietly {
    read_verilog $::env(HMAP_CHECK_NETLIST)
    link_design $design
  }]
  set cell_count [llength [get_cells -hierarchical *]]
  report [expr {[llength $problems] == 0 && $cell_count > 0}] \
    "block $corner: netlist [file tail $::env(HMAP_CHECK_NETLIST)] linked, $cell_count cells [join [lrange $problems 0 4] {; }]"

  set problems [quietly {read_spef $::env(HMAP_CHECK_SPEF)}]
  report [expr {[llength $problems] == 0}] "block $corner: parasitics [file tail $::env(HMAP_CHECK_SPEF)] [join [lrange $problems 0 4] {; }]"

  # Only a driver without loads may lack parasitics.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {[regexp {Found ([0-9]+) unannotated drivers.*Found ([0-9]+) partially unannotated drivers} $annotation -> unannotated partial]} {
    set loaded {}
    foreach line [split $annotation "\n"] {
      if {![regexp {^ (\S+)$} $line -> name]} {
        continue
      }
      set pins [get_pins -quiet $name]
      set nets [expr {[llength $pins] ? [get_nets -quiet -of_objects $pins] : [get_nets -quiet $name]}]
      if {[llength $nets] && [llength [get_pins -quiet -of_objects $nets -filter "direction == input"]]
          + [llength [get_ports -quiet -of_objects $nets -filter "direction == output"]] > 0} {
        lappend loaded $name
      }
    }
    report [expr {$partial == 0 && [llength $loaded] == 0}] \
      "block $corner: parasitics on every loaded net ($unannotated drivers without parasitics,\
       [llength $loaded] of them with loads [lrange $loaded 0 4], $partial partly annotated)"
  } else {
    report 0 "block $corner: unparsed annotation report: $annotation"
  }

  # The driving cells are left out, as in the model's own session, so both
  # sides see the same slews.
  set ::clock_tree_built 1
  if {$::env(HMAP_CHECK_COMPARE)} {
    proc set_driving_cell {args} {}
  }
  set sdc $::env(HMAP_CHECK_SDC)
  set problems [quietly {read_sdc $sdc}]
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  report [expr {[llength $problems] == 0 && [llength $clocks] > 0}] \
    "block $corner: constraints [file tail $sdc], clocks [join $clocks {, }] [join [lrange $problems 0 4] {; }]"
  puts [format "INFO block %s %s%s: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner [file tail $sdc] \
    [expr {$::env(HMAP_CHECK_COMPARE) ? " without driving cells" : ""}] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

  # The model carries no derates and no uncertainty, which the top adds.
  # Clock reconvergence credit is left out too. An input delay's reference
  # pin shares the capture register's clock path, which a launch at the top
  # does not, and on cfg_clk the divider makes the early and late arrivals
  # differ even without derates.
  if {$::env(HMAP_CHECK_COMPARE)} {
    unset_timing_derate
    foreach clock [all_clocks] {
      set_clock_uncertainty -setup 0 $clock
      set_clock_uncertainty -hold 0 $clock
    }
    set ::sta_crpr_enabled 0
  }
}

if {$::env(HMAP_CHECK_COMPARE)} {
  foreach port $::env(HMAP_CHECK_INPUTS) {
    measure_input $port
  }
  foreach port $::env(HMAP_CHECK_OUTPUTS) {
    measure_output $port
  }
}
puts "END $part"
