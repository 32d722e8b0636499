set failed 0

proc result {name passed detail} {
    global failed
    if {$passed} {
        puts [format "PASS  %-18s %s" $name $detail]
    } else {
        puts [format "FAIL  %-18s %s" $name $detail]
        incr failed
    }
}

proc verdict {} {
    global failed
    if {$failed} {
        puts "RC CORRELATION FAIL: [expr {$failed == 1 ? "1 item" : "$failed items"}] failed"
        exit 1
    }
    puts "RC CORRELATION PASS"
    exit 0
}

proc input_file {name path} {
    if {$path eq "" || ![file readable $path]} {
        result input/$name 0 "'$path' cannot be read"
        verdict
    }
    return $path
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return [string trim $::env($name)]
    }
    return $default
}

# Setup slack of each endpoint pin, in ps.
proc endpoint_slacks {pins} {
    set slacks {}
    foreach pin $pins {
        lappend slacks [get_property $pin slack_max]
    }
    return $slacks
}

# Wire capacitance of each net, in fF.
proc wire_caps {names} {
    set scene [sta::cmd_scene]
    set caps {}
    foreach name $names {
        lappend caps [expr {[[sta::find_net $name] wire_capacitance $scene max] * 1e15}]
    }
    return $caps
}

# Drivers that the SPEF leaves out, apart from outputs that drive nothing.
proc unannotated_drivers {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $text -> reported listed partial]} {
        error "unreadable annotation report: [string range [string trim $text] 0 200]"
    }
    set missing {}
    foreach name [regexp -all -inline {\S+} $listed] {
        set pin [sta::find_pin $name]
        set net [expr {$pin eq "NULL" ? "NULL" : [$pin net]}]
        if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction==output"]] > 0} {
            lappend missing $name
        }
    }
    return [list [llength $missing] $partial [lrange $missing 0 4]]
}

set project_dir [file dirname [file dirname [file normalize [info script]]]]

# LIMITS
set layers {M2 M3 M4 M5 M6 M7}
set cap_error_limit 5.0  ;# percent, on the mean net capacitance of a layer
set slack_limit 50.0     ;# ps, each endpoint
set endpoint_count 1000
set dominant_share 0.7   ;# of a net's routed wire on one layer
set fewest_nets 30

# INPUTS
set libraries [setting SLOW_LIB_FILES]
if {![llength $libraries]} {
    result input/liberty 0 "SLOW_LIB_FILES is not set"
    verdict
}
foreach library $libraries {
    read_liberty [input_file liberty $library]
}
set database [input_file database [setting HMAP_DB]]
read_db $database
set spef [input_file spef [setting HMAP_SPEF]]
set table [input_file rc_table [setting HMAP_LAYER_RC [file join $project_dir flow layer_rc.tcl]]]
source $table
set ::clock_tree_built 1
source [input_file sdc [setting HMAP_SDC [file join $project_dir constraints func.sdc]]]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
result input/files 1 "[file tail $database], [file tail $spef], [file tail $table]"

# ROUTED LENGTH
# Walk each net's wire and add up its segments by layer. A via moves the path to its other layer.
# The routed wire decides which layer a net counts for.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach layer $layers {
    set members($layer) {}
}
set decoder [odb::dbWireDecoder]
set names {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [set wire [$net getWire]] eq "NULL"} {
        continue
    }
    foreach layer $layers {
        set length($layer) 0.0
    }
    $decoder begin $wire
    set layer ""
    set last ""
    while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$code in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set last ""
        } elseif {$code in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [$decoder getPoint]
            if {$last ne "" && [info exists length($layer)]} {
                set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                set length($layer) [expr {$length($layer) + double($step) / $dbu}]
            }
            set last $point
        } elseif {$code in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
            set via [expr {$code == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            set bottom [[$via getBottomLayer] getName]
            set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
        }
    }
    set total 0.0
    foreach layer $layers {
        set total [expr {$total + $length($layer)}]
    }
    if {$total == 0} {
        continue
    }
    foreach layer $layers {
        if {$length($layer) >= $dominant_share * $total} {
            lappend members($layer) [llength $names]
        }
    }
    lappend names [$net getName]
}

# EXTRACTED
# The SDC sets port loads, so the SPEF is read after it.
set divider /
set channel [open $spef]
for {set line 0} {$line < 40 && [gets $channel text] >= 0} {incr line} {
    regexp {^\*DIVIDER\s+(\S)} $text -> divider
}
close $channel
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

lassign [unannotated_drivers] missing partial examples
result annotation [expr {$missing == 0 && $partial == 0}] \
    "$missing driven nets without parasitics and $partial partly annotated in [file tail $spef][expr {$missing ? ": $examples" : ""}]"

set extracted_caps [wire_caps $names]
set ends [find_timing_paths -path_delay max -group_path_count $endpoint_count -endpoint_path_count 1 -sort_by_slack]
set worst {}
foreach end $ends {
    set pin [$end pin]
    set name [get_full_name $pin]
    if {![info exists seen($name)]} {
        set seen($name) 1
        lappend worst [list [sta::time_sta_ui [$end slack]] $pin]
    }
}
set worst [lrange [lsort -real -index 0 $worst] 0 [expr {$endpoint_count - 1}]]
set pins [lmap entry $worst {lindex $entry 1}]
set extracted_slacks [endpoint_slacks $pins]

# ESTIMATED
if {![grt::have_routes]} {
    result global_routes 0 "[file tail $database] holds no global routes, so the global-route estimate cannot be made"
    verdict
}
estimate_parasitics -global_routing
set estimated_caps [wire_caps $names]
set estimated_slacks [endpoint_slacks $pins]

# NET CAPACITANCE
# A signal net counts for a layer when at least 70% of its routed wire lies on that layer. The
# error is that of the mean net capacitance over those nets, the global-route estimate with the
# table against the extraction. The mean of the nets' own relative errors is shown beside it, and
# weighs the many short nets far more.
foreach layer $layers {
    set estimated 0.0
    set extracted 0.0
    set relative 0.0
    set count 0
    foreach index $members($layer) {
        set net_extracted [lindex $extracted_caps $index]
        set net_estimated [lindex $estimated_caps $index]
        set estimated [expr {$estimated + $net_estimated}]
        set extracted [expr {$extracted + $net_extracted}]
        if {$net_extracted > 0} {
            set relative [expr {$relative + ($net_estimated - $net_extracted) / $net_extracted}]
        }
        incr count
    }
    if {$count < $fewest_nets || $extracted <= 0} {
        result capacitance/$layer 0 "$count nets lie mostly on $layer, at least $fewest_nets needed"
        continue
    }
    set error [expr {100.0 * ($estimated - $extracted) / $extracted}]
    result capacitance/$layer [expr {abs($error) <= $cap_error_limit}] \
        [format "mean %.3f fF estimated, %.3f fF extracted, %+.2f%% over %d nets (mean of net errors %+.1f%%), within %.0f%%" \
            [expr {$estimated / $count}] [expr {$extracted / $count}] $error $count [expr {100.0 * $relative / $count}] $cap_error_limit]
}

# ENDPOINT SLACK
set count [llength $pins]
set worst_difference 0.0
set worst_pin ""
set outside 0
set sum 0.0
foreach pin $pins extracted $extracted_slacks estimated $estimated_slacks {
    set difference [expr {$estimated - $extracted}]
    set sum [expr {$sum + $difference}]
    if {abs($difference) > $slack_limit} {
        incr outside
    }
    if {abs($difference) > abs($worst_difference)} {
        set worst_difference $difference
        set worst_pin [get_full_name $pin]
    }
}
if {$count < $endpoint_count} {
    result slack/endpoints 0 "$count constrained endpoints, $endpoint_count needed"
} else {
    result slack/endpoints [expr {$outside == 0}] \
        [format "%d of %d worst endpoints differ by more than %.0f ps; worst %+.1f ps at %s, mean %+.1f ps (estimate minus extracted)" \
            $outside $count $slack_limit $worst_difference $worst_pin [expr {$sum / $count}]]
}
puts [format "      %-18s extracted %.1f ps, estimated %.1f ps, over the same endpoints" worst_slack [lindex $extracted_slacks 0] [tcl::mathfunc::min {*}$estimated_slacks]]

verdict
