# Clock-tree floor report for clk, on a routed database with its SPEF.
#
# It is a report, not a check: it prints the stages of the latest clk sink's
# clock path and the floor that distance and wire RC set on the insertion
# delay, and fails only when it cannot measure them.
#
#   floor = d_far * v + t_leaf
#
#   d_far   Manhattan distance from the clk port to the farthest clk sink
#   v       arrival per um of Manhattan distance from the port at the stage
#           driver of the latest sink's path that lies farthest from the
#           port: the speed of the trunk's buffered wire, at SS with the
#           late derate and the extracted RC
#   t_leaf  the last stage on that path (leaf driver input to the sink)
#
# The rest of the latest sink's arrival is the tree's depth and detours:
# the stages that drive fan-out, balance delays and wire that runs back
# towards the port. The report lists each stage so that they can be named.
#
# Inputs as for scripts/check_clock_tree.tcl: SLOW_LIB_FILES, HMAP_DB,
# HMAP_SPEF and the func SDC.

proc fail {message} {
    puts "CLOCK FLOOR ERROR: $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return [string trim $::env($name)]
    }
    return $default
}

proc input_file {name path} {
    if {$path eq "" || ![file readable $path]} {
        fail "$name '$path' cannot be read"
    }
    return $path
}

proc driver_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return ""
    }
    foreach candidate [get_pins -quiet -of_objects $net -filter "direction==output"] {
        return $candidate
    }
    if {[llength [get_ports -quiet -of_objects $net -filter "direction==input"]]} {
        return port
    }
    return ""
}

# Centre of a port or an instance pin in um.
proc box_centre {box} {
    set dbu [[[ord::get_db_block] getTech] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc port_location {port} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    if {$bterm eq "NULL"} {
        fail "no port [get_full_name $port] in the database"
    }
    return [box_centre [$bterm getBBox]]
}

proc location {pin} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if {$iterm eq "NULL"} {
        fail "no pin [get_full_name $pin] in the database"
    }
    return [box_centre [$iterm getBBox]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    return $value
}

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set libraries [setting SLOW_LIB_FILES]
if {![llength $libraries]} {
    fail "SLOW_LIB_FILES is not set"
}
foreach library $libraries {
    read_liberty [input_file liberty $library]
}
read_db [input_file database [setting HMAP_DB]]
set ::clock_tree_built 1
source [input_file sdc [setting HMAP_SDC [file join $project_dir constraints func.sdc]]]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set spef [input_file spef [setting HMAP_SPEF]]
set channel [open $spef]
set divider /
for {set line 0} {$line < 40 && [gets $channel text] >= 0} {incr line} {
    regexp {^\*DIVIDER\s+(\S)} $text -> divider
}
close $channel
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

set port [get_ports -quiet clk]
if {$port eq ""} {
    fail "no clk port"
}
set origin [port_location $port]
set edge [sta::time_sta_ui [lindex [[get_clocks clk] waveform] 0]]

# Sinks of clk, as the clock-tree check counts them (register clock pins with clk alone).
set sinks {}
foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq "clk"} {
        lappend sinks $pin
    }
}
if {[llength $sinks] < 1000} {
    fail "only [llength $sinks] clk sinks found"
}
set far_distance 0.0
set far_pin ""
set latest -1e9
set latest_pin ""
foreach pin $sinks {
    set d [distance $origin [location $pin]]
    if {$d > $far_distance} {
        set far_distance $d
        set far_pin $pin
    }
    set a [expr {[arrival $pin] - $edge}]
    if {$a > $latest} {
        set latest $a
        set latest_pin $pin
    }
}

# The latest sink's path, from the sink back to the port.
set stages {}
set pin $latest_pin
for {set depth 0} {$depth < 40} {incr depth} {
    set driver [driver_of $pin]
    if {$driver eq ""} {
        fail "the clock path of [get_full_name $latest_pin] ends at [get_full_name $pin] without a driver"
    }
    if {$driver eq "port"} {
        # The port.
        lappend stages [list port clk 0.0 $origin $pin]
        break
    }
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    set inputs {}
    foreach input [get_pins -of_objects $inst -filter "direction==input"] {
        if {[llength [get_property $input clocks]]} {
            lappend inputs $input
        }
    }
    if {[llength $inputs] != 1} {
        fail "stage [get_full_name $inst] ($master) has [llength $inputs] clock inputs"
    }
    set input [lindex $inputs 0]
    lappend stages [list [get_full_name $inst] $master [expr {[arrival $input] - $edge}] [location $input] $pin]
    set pin $input
}
if {[lindex $stages end 0] ne "port"} {
    fail "the clock path of [get_full_name $latest_pin] has no port within 40 stages"
}
set stages [lreverse $stages]

puts [format "clk sinks %d; port at (%.1f, %.1f) um" [llength $sinks] {*}$origin]
puts [format "farthest sink %s, %.1f um from the port" [get_full_name $far_pin] $far_distance]
puts [format "latest sink %s at %.1f ps, %.1f um from the port" [get_full_name $latest_pin] $latest [distance $origin [location $latest_pin]]]
puts "stages of the latest path (arrival at the stage input, the stage's delay to its load's input, distance):"
set velocity ""
set farthest_stage -1.0
set previous_location $origin
set count [llength $stages]
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $stages $i] name master start place load
    set finish [expr {[arrival $load] - $edge}]
    set span [distance $place [location $load]]
    set from_port [distance $origin $place]
    puts [format "  %2d %-24s %-44s in %6.1f ps  stage %5.1f ps  %6.1f um to its load  %6.1f um from the port" \
        $i $master $name $start [expr {$finish - $start}] $span $from_port]
    if {$i > 0 && $from_port > $farthest_stage} {
        set farthest_stage $from_port
        set velocity [expr {$start / $from_port}]
        set velocity_stage $name
    }
    if {$i == $count - 1} {
        set leaf_delay [expr {$finish - $start}]
    }
}
if {$velocity eq "" || $farthest_stage < 50.0} {
    fail "no stage of the latest path lies 50 um or more from the port"
}
set floor [expr {$far_distance * $velocity + $leaf_delay}]
puts [format "v %.3f ps/um (at %s, %.1f um from the port), t_leaf %.1f ps" $velocity $velocity_stage $farthest_stage $leaf_delay]
puts [format "CLOCK FLOOR clk %.1f ps = %.1f um x %.3f ps/um + %.1f ps; latest sink %.1f ps over %d stages" \
    $floor $far_distance $velocity $leaf_delay $latest $count]
exit 0
