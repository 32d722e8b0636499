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
        puts "LAYER RC FIT FAIL: [expr {$failed == 1 ? "1 item" : "$failed items"}] failed, no table written"
        exit 1
    }
    puts "LAYER RC FIT PASS"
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

# Gaussian elimination with partial pivoting on a list of rows.
proc solve {matrix vector} {
    set size [llength $vector]
    for {set column 0} {$column < $size} {incr column} {
        set pivot $column
        for {set row [expr {$column + 1}]} {$row < $size} {incr row} {
            if {abs([lindex $matrix $row $column]) > abs([lindex $matrix $pivot $column])} {
                set pivot $row
            }
        }
        if {abs([lindex $matrix $pivot $column]) < 1e-12} {
            error "singular in unknown $column, so some layer carries too little wire"
        }
        if {$pivot != $column} {
            set swap [lindex $matrix $column]
            lset matrix $column [lindex $matrix $pivot]
            lset matrix $pivot $swap
            set swap [lindex $vector $column]
            lset vector $column [lindex $vector $pivot]
            lset vector $pivot $swap
        }
        for {set row [expr {$column + 1}]} {$row < $size} {incr row} {
            set factor [expr {[lindex $matrix $row $column] / [lindex $matrix $column $column]}]
            for {set j $column} {$j < $size} {incr j} {
                lset matrix $row $j [expr {[lindex $matrix $row $j] - $factor * [lindex $matrix $column $j]}]
            }
            lset vector $row [expr {[lindex $vector $row] - $factor * [lindex $vector $column]}]
        }
    }
    set solution [lrepeat $size 0.0]
    for {set row [expr {$size - 1}]} {$row >= 0} {incr row -1} {
        set sum [lindex $vector $row]
        for {set j [expr {$row + 1}]} {$j < $size} {incr j} {
            set sum [expr {$sum - [lindex $matrix $row $j] * [lindex $solution $j]}]
        }
        lset solution $row [expr {$sum / [lindex $matrix $row $row]}]
    }
    return $solution
}

# One equation per layer: over the nets that count for the layer, the table applied to the lengths
# in lengths_name must give the same total as the extraction in totals_name.
proc layer_fit {lengths_name totals_name} {
    global layers nets weight
    upvar 1 $lengths_name length $totals_name total
    set matrix {}
    set vector {}
    foreach layer $layers {
        set row [lrepeat [llength $layers] 0.0]
        set sum 0.0
        foreach name $nets {
            set w $weight($name,$layer)
            if {$w == 0} {
                continue
            }
            set sum [expr {$sum + $w * $total($name)}]
            set index 0
            foreach other $layers {
                lset row $index [expr {[lindex $row $index] + $w * $length($name,$other)}]
                incr index
            }
        }
        lappend matrix $row
        lappend vector $sum
    }
    return [solve $matrix $vector]
}

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set platform_dir [setting PLATFORM_DIR [file join [setting FLOW_HOME] platforms asap7]]

set layers {M2 M3 M4 M5 M6 M7}
set cuts {V1 V2 V3 V4 V5 V6 V7}
set dominant_share 0.7  ;# of a net's routed wire on one layer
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
set rules [input_file rcx_rules [setting RCX_RULES [file join $platform_dir rcx_patterns.rules]]]
set platform_table [input_file platform_rc [file join $platform_dir setRC.tcl]]
set table_file [setting HMAP_LAYER_RC_OUT [file join $project_dir flow layer_rc.tcl]]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set scene [sta::cmd_scene]

# ROUTED LENGTH
# Walk each net's wire and add up its segments by layer. A via moves the path to its other layer.
set decoder [odb::dbWireDecoder]
set nets {}
set signal_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial] || [set wire [$net getWire]] eq "NULL"} {
        continue
    }
    set name [$net getName]
    foreach layer $layers {
        set length($name,$layer) 0.0
    }
    foreach cut $cuts {
        set vias($name,$cut) 0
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
            if {$last ne "" && [info exists length($name,$layer)]} {
                set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                set length($name,$layer) [expr {$length($name,$layer) + double($step) / $dbu}]
            }
            set last $point
        } elseif {$code in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
            set via [expr {$code == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            set bottom [[$via getBottomLayer] getName]
            set cut [[$via getBottomLayer] getUpperLayer]
            if {$cut ne "NULL" && [info exists vias($name,[$cut getName])]} {
                incr vias($name,[$cut getName])
            }
            set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
        }
    }
    set routed($name) 0.0
    foreach layer $layers {
        set routed($name) [expr {$routed($name) + $length($name,$layer)}]
    }
    set clock($name) [expr {[$net getSigType] eq "CLOCK"}]
    if {$routed($name) > 0} {
        lappend nets $name
        incr signal_nets [expr {!$clock($name)}]
    }
}
result routed_nets [expr {$signal_nets >= $fewest_nets}] "$signal_nets signal and [expr {[llength $nets] - $signal_nets}] clock nets with routed wire in $database"
if {$failed} {
    verdict
}

# EXTRACTION
# The platform's table sets the cut resistances in the database, which OpenRCX then uses, as the
# sign-off extraction does.
source $platform_table
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
if {[setting HMAP_SPEF_OUT] ne ""} {
    write_spef [setting HMAP_SPEF_OUT]
}
foreach cut $cuts {
    set cut_r($cut) [[$tech findLayer $cut] getResistance]  ;# ohm
}
foreach name $nets {
    set net [$block findNet $name]
    set extracted_c($name) [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]  ;# fF
    set extracted_r($name) [$net getTotalResistance]  ;# ohm
    set wire_r($name) $extracted_r($name)
    foreach cut $cuts {
        set wire_r($name) [expr {$wire_r($name) - $vias($name,$cut) * $cut_r($cut)}]
    }
}

# NETS OF A LAYER
# A signal net counts for a layer when at least 70% of its routed wire lies on it. A layer with
# fewer such nets than the fit needs takes every signal net instead, weighted by its share of wire
# on the layer. Clock nets are left out, because their non-default rule doubles the spacing.
foreach layer $layers {
    set members($layer) 0
}
foreach name $nets {
    foreach layer $layers {
        set weight($name,$layer) 0
        if {!$clock($name) && $length($name,$layer) >= $dominant_share * $routed($name)} {
            set weight($name,$layer) 1
            incr members($layer)
        }
    }
}
set by_share {}
foreach layer $layers {
    if {$members($layer) >= $fewest_nets} {
        continue
    }
    lappend by_share $layer
    foreach name $nets {
        set weight($name,$layer) [expr {$clock($name) ? 0 : $length($name,$layer) / $routed($name)}]
    }
}

# GLOBAL-ROUTE LENGTH
# The global-route estimate multiplies each layer's capacitance by the length of the net's global
# route on that layer, which is far from the routed length on short nets. With a unit capacitance on
# one layer and none on the others, the estimate gives that length, one layer at a time.
if {![grt::have_routes]} {
    result global_routes 0 "[file tail $database] holds no global routes"
    verdict
}
foreach layer $layers {
    foreach other $layers {
        set_layer_rc -layer $other -resistance 0 -capacitance [expr {$other eq $layer ? 1.0 : 0.0}]
    }
    estimate_parasitics -global_routing
    foreach name $nets {
        set global_length($name,$layer) [expr {[[sta::find_net $name] wire_capacitance $scene max] / [sta::capacitance_ui_sta 1.0]}]
    }
}

# LAYER FIT
# The capacitance is fitted to the global-route lengths, since those are what the table is applied
# to. The resistance is fitted to the routed lengths after the known cut resistances are taken off.
if {[catch {layer_fit global_length extracted_c} fitted_c] || [catch {layer_fit length wire_r} fitted_r]} {
    result fit 0 [expr {[info exists fitted_r] ? $fitted_r : $fitted_c}]
    verdict
}
foreach layer $layers c $fitted_c r $fitted_r {
    set basis [expr {$layer in $by_share ? "all signal nets by their share of wire, since only $members($layer) lie mostly on $layer" : "$members($layer) nets mostly on $layer"}]
    result layer/$layer [expr {$c > 0 && $r > 0}] [format "%.4f fF/um, %.2f ohm/um, from %s" $c $r $basis]
}

# PLACEMENT ESTIMATE
# The placement estimate has one value for signal nets and one for clock nets. With a unit value it
# gives each net's Steiner length, and the totals of each kind are matched to the extraction. The
# cut resistances stay out of the resistance, because a via's share does not grow with length and
# would make long nets look far more resistive than they are.
set_wire_rc -signal -resistance 1 -capacitance 1
set_wire_rc -clock -resistance 1 -capacitance 1
estimate_parasitics -placement
foreach kind {signal clock} {
    set steiner 0.0
    set total_c 0.0
    set total_r 0.0
    set count 0
    foreach name $nets {
        if {$clock($name) != ($kind eq "clock")} {
            continue
        }
        set steiner [expr {$steiner + [[sta::find_net $name] wire_capacitance $scene max] / [sta::capacitance_ui_sta 1.0]}]
        set total_c [expr {$total_c + $extracted_c($name)}]
        set total_r [expr {$total_r + $wire_r($name)}]
        incr count
    }
    if {$count < $fewest_nets || $steiner <= 0} {
        result wire/$kind 0 "$count $kind nets, at least $fewest_nets needed"
        continue
    }
    set placement_c($kind) [expr {$total_c / $steiner}]
    set placement_r($kind) [expr {$total_r / $steiner}]
    result wire/$kind 1 [format "%.4f fF/um, %.2f ohm/um, from %d nets" $placement_c($kind) $placement_r($kind) $count]
}

if {$failed} {
    verdict
}

# TABLE
# set_layer_rc and set_wire_rc take the library's units per distance unit, kohm and fF per um on this kit.
set per_um [expr {[sta::unit_scale distance] / 1e-6}]
set r_unit [expr {$per_um / [sta::unit_scale resistance]}]
set c_unit [expr {1e-15 * $per_um / [sta::unit_scale capacitance]}]
set channel [open $table_file w]
# The database is named from the project's root, where build/ may be a link.
set shown [file normalize $database]
set build_dir [file dirname [file normalize [file join $project_dir build any]]]
foreach {prefix replacement} [list $build_dir/ build/ $project_dir/ ""] {
    if {[string first $prefix $shown] == 0} {
        set shown $replacement[string range $shown [string length $prefix] end]
        break
    }
}
puts $channel "# Generated by scripts/fit_layer_rc.tcl from $shown ([llength $nets] routed nets) with OpenRCX and [file tail $rules]. Do not edit."
puts $channel ""
puts $channel "# ROUTING LAYERS"
foreach layer $layers c $fitted_c r $fitted_r {
    puts $channel [format "set_layer_rc -layer %s -resistance %.5E -capacitance %.5E" $layer [expr {$r * $r_unit}] [expr {$c * $c_unit}]]
}
puts $channel ""
puts $channel "# VIAS, as in the platform's table"
foreach cut $cuts {
    puts $channel [format "set_layer_rc -via %s -resistance %.5E" $cut [expr {$cut_r($cut) / [sta::unit_scale resistance]}]]
}
puts $channel ""
puts $channel "# PLACEMENT ESTIMATE"
foreach kind {signal clock} {
    puts $channel [format "set_wire_rc -%s -resistance %.5E -capacitance %.5E" $kind [expr {$placement_r($kind) * $r_unit}] [expr {$placement_c($kind) * $c_unit}]]
}
close $channel
result table 1 "wrote $table_file"

verdict
