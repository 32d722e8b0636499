set failed 0

proc result {name passed detail} {
    global failed
    if {$passed} {
        puts [format "PASS  %-22s %s" $name $detail]
    } else {
        puts [format "FAIL  %-22s %s" $name $detail]
        incr failed
    }
}

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        result settings/$name 0 "the flow does not set $name"
        return ""
    }
    return [string trim $::env($name)]
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc box_microns {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc some {items} {
    set shown [lrange $items 0 4]
    if {[llength $items] > 5} {
        lappend shown "and [expr {[llength $items] - 5}] more"
    }
    return [join $shown ", "]
}

# Only the project's own scripts and RTL place cells that the technology set-up bars: scan flops,
# clock gates and the reset synchronizers' flops. Returns the other cells whose master a bar matches.
proc barred_cells {cells} {
    global tech_bars dont_use
    set barred {}
    set bars [lsort -unique [concat $tech_bars $dont_use]]
    foreach inst $cells {
        set master_name [[$inst getMaster] getName]
        foreach bar $bars {
            if {[string match $bar $master_name]} {
                set own [expr {[string match SDFH* $master_name] || [string match ICGx* $master_name]
                    || ([string match DFFASRHQNx1_* $master_name] && [regexp {^u_clock_reset[./]u_(core|cfg)_reset_sync[./]u_(first|second)_stage$} [$inst getName]])}]
                if {!$own} {
                    lappend barred "[$inst getName] $master_name"
                }
                break
            }
        }
    }
    return $barred
}

proc verdict {} {
    global failed
    if {$failed} {
        puts "FLOORPLAN CHECK FAIL: $failed checks failed"
        exit 1
    }
    puts "FLOORPLAN CHECK PASS"
}

# PLAN TARGETS
set planned_utilization 46.0
set utilization_tolerance 1.0
set planned_aspect 1.5
set aspect_tolerance 0.001
set planned_chains 8
set planned_channel 10.0
set signal_layers {M2 M3 M4 M5 M6 M7}
set supply_layers {M8 M9}
set sram_master fakeram_256x64
set sram_count 16
set excluded_flops {
    u_clock_reset.u_phase_flop
    u_clock_reset.u_divider_flop
    u_clock_reset.u_core_reset_sync.u_first_stage
    u_clock_reset.u_core_reset_sync.u_second_stage
    u_clock_reset.u_cfg_reset_sync.u_first_stage
    u_clock_reset.u_cfg_reset_sync.u_second_stage
    u_clock_reset.u_core_reset_sync.u_third_stage
    u_clock_reset.u_core_reset_sync.u_fourth_stage
    u_clock_reset.u_cfg_reset_sync.u_third_stage
    u_clock_reset.u_cfg_reset_sync.u_fourth_stage
}

# DATABASE
set results_dir [setting RESULTS_DIR]
set database [expr {[info exists ::env(HMAP_CHECK_DB)] ? $::env(HMAP_CHECK_DB) : "3_3_place_gp.odb"}]
set database_path [file join $results_dir $database]
if {![file exists $database_path]} {
    result database 0 "$database_path does not exist"
    exit 1
}
read_db $database_path
set block [ord::get_db_block]
result database 1 $database_path

# FLOW SETTINGS
set value [setting HMAP_UTILIZATION]
if {$value ne ""} {
    result settings/utilization [expr {$value == $planned_utilization}] "HMAP_UTILIZATION $value, planned $planned_utilization"
}
set value [setting HMAP_ASPECT_RATIO]
if {$value ne ""} {
    result settings/aspect [expr {$value == $planned_aspect}] "HMAP_ASPECT_RATIO $value, planned $planned_aspect"
}
set value [setting HMAP_SCAN_CHAINS]
if {$value ne ""} {
    result settings/chains [expr {$value == $planned_chains}] "HMAP_SCAN_CHAINS $value, planned $planned_chains"
}
set bottom [setting MIN_ROUTING_LAYER]
set top [setting MAX_ROUTING_LAYER]
set clock_bottom [setting MIN_CLK_ROUTING_LAYER]
if {$bottom ne "" && $top ne "" && $clock_bottom ne ""} {
    result settings/layers [expr {$bottom eq [lindex $signal_layers 0] && $top eq [lindex $signal_layers end] && $clock_bottom in $signal_layers}] \
        "signals $bottom to $top, clocks from $clock_bottom; planned [lindex $signal_layers 0] to [lindex $signal_layers end]"
}

# The platform overwrites DONT_USE_CELLS, so the bars of the technology set-up reach the flow only from
# make's command line. Every one of them must be in the flow's list.
set tech_mk [setting TECH_MK]
set dont_use [setting DONT_USE_CELLS]
set tech_bars {}
set tech_vt {}
if {$tech_mk ne "" && [file exists $tech_mk]} {
    set channel [open $tech_mk]
    foreach line [split [read $channel] "\n"] {
        regexp {^TECH_DONT_USE_CELLS\s*=\s*(.*)$} $line -> tech_bars
        regexp {^export\s+ASAP7_USE_VT\s*=\s*(.*)$} $line -> tech_vt
    }
    close $channel
}
if {![llength $tech_bars]} {
    result settings/dont_use 0 "no TECH_DONT_USE_CELLS in '$tech_mk'"
} else {
    set missing [lmap bar $tech_bars {
        if {$bar in $dont_use} continue
        set bar
    }]
    result settings/dont_use [expr {![llength $missing]}] \
        [expr {[llength $missing] ? "DONT_USE_CELLS lacks [some $missing]" : "all [llength $tech_bars] bars of the technology set-up"}]
}
set flow_vt [setting ASAP7_USE_VT]
result settings/vt [expr {$tech_vt ne "" && $flow_vt eq [string trim $tech_vt]}] "ASAP7_USE_VT '$flow_vt', technology set-up '[string trim $tech_vt]'"

# CELLS ONLY
# With HMAP_CHECK_ITEMS=cells the check reads a database after placement repair, clock tree or ECO:
# the settings above and the barred-cell item run, and no other item, since the others describe the
# floorplan and global placement.
set items [expr {[info exists ::env(HMAP_CHECK_ITEMS)] ? [string trim $::env(HMAP_CHECK_ITEMS)] : "all"}]
if {$items ni {all cells}} {
    result settings/items 0 "HMAP_CHECK_ITEMS '$items' is neither 'all' nor 'cells'"
    verdict
}
if {$items eq "cells"} {
    set standard_cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni {CORE_SPACER} && ![$master isBlock]} {
            lappend standard_cells $inst
        }
    }
    set barred [barred_cells $standard_cells]
    result cells/barred [expr {![llength $barred]}] \
        [expr {[llength $barred] ? "[llength $barred] cells: [some $barred]" : "no barred cell among [llength $standard_cells] cells"}]
    puts "Only the settings and cells items ran (HMAP_CHECK_ITEMS=cells)."
    verdict
    exit 0
}

# OUTLINE
set die [box_microns [$block getDieArea]]
set core [box_microns [$block getCoreArea]]
lassign $die die_left die_bottom die_right die_top
lassign $core core_left core_bottom core_right core_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
set aspect [expr {$die_width / $die_height}]
result outline [expr {abs($aspect - $planned_aspect) <= $aspect_tolerance * $planned_aspect}] \
    [format "die %.3f x %.3f um, %.4f to 1, planned %.1f to 1" $die_width $die_height $aspect $planned_aspect]

# UTILIZATION
# The outline steps by eight rows, which moves utilization by about 1.2 points at this size, so a core
# sized from the right area lands within 0.6 points of the target. Taps and tie cells take the rest of
# the tolerance. Fill and decap are not counted.
set cell_area 0.0
set macro_area 0.0
set srams {}
set standard_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
        continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq $sram_master} {
            lappend srams $inst
        }
    } else {
        set cell_area [expr {$cell_area + $area}]
        lappend standard_cells $inst
    }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result utilization [expr {abs($utilization - $planned_utilization) <= $utilization_tolerance}] \
    [format "%.2f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2), planned %.0f%% within %.1f points" \
        $utilization $cell_area $macro_area $core_area $planned_utilization $utilization_tolerance]

# SRAMS
result sram/count [expr {[llength $srams] == $sram_count && $macro_area > 0}] "[llength $srams] of $sram_count $sram_master"

set wrong {}
foreach inst $srams {
    if {[$inst getOrient] ni {R0 MY}} {
        lappend wrong "[$inst getName] [$inst getOrient]"
    }
}
result sram/orientation [expr {![llength $wrong]}] [expr {[llength $wrong] ? [some $wrong] : "all R0 or MY"}]

set north {}
set south {}
set loose {}
foreach inst $srams {
    lassign [box_microns [$inst getBBox]] left lower right upper
    if {abs($upper - $core_top) < 0.001} {
        lappend north $inst
    } elseif {abs($lower - $core_bottom) < 0.001} {
        lappend south $inst
    } else {
        lappend loose [$inst getName]
    }
}
result sram/rows [expr {![llength $loose] && [llength $north] == $sram_count / 2 && [llength $south] == $sram_count / 2}] \
    "[llength $north] flush with the north core edge, [llength $south] with the south[expr {[llength $loose] ? ", apart: [some $loose]" : ""}]"

# KEEP-OUTS
# The pins of an R0 SRAM lie on its west edge, and those of an MY SRAM on its east edge. In each pair the
# pin edges face each other across a channel that carries a soft placement blockage.
set soft_blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft_blockages [box_microns [$blockage getBBox]]
    }
}
set narrow {}
set open {}
foreach inst $srams {
    lassign [box_microns [$inst getBBox]] left lower right upper
    set east_facing [expr {[$inst getOrient] eq "MY"}]
    set partner ""
    set gap 1e9
    foreach other $srams {
        lassign [box_microns [$other getBBox]] other_left other_lower other_right other_upper
        if {$other eq $inst || $other_upper <= $lower || $other_lower >= $upper} {
            continue
        }
        set distance [expr {$east_facing ? $other_left - $right : $left - $other_right}]
        if {$distance >= 0 && $distance < $gap} {
            set gap $distance
            set partner $other
        }
    }
    if {$partner eq "" || [$partner getOrient] eq [$inst getOrient]} {
        lappend narrow "[$inst getName] faces no pin edge"
        continue
    }
    if {$gap < $planned_channel} {
        lappend narrow [format "%s channel %.2f um" [$inst getName] $gap]
    }
    set channel [expr {$east_facing ? [list $right $lower [expr {$right + $gap}] $upper] : [list [expr {$left - $gap}] $lower $left $upper]}]
    set covered 0
    foreach blockage $soft_blockages {
        lassign $blockage x1 y1 x2 y2
        lassign $channel c1 d1 c2 d2
        if {$x1 <= $c1 + 0.06 && $x2 >= $c2 - 0.06 && $y1 <= $d1 + 0.06 && $y2 >= $d2 - 0.06} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend open [$inst getName]
    }
}
result keepout/channels [expr {![llength $narrow]}] \
    [expr {[llength $narrow] ? [some $narrow] : "every pin edge faces its partner across $planned_channel um or more"}]
result keepout/blockages [expr {![llength $open]}] \
    [expr {[llength $open] ? "no soft blockage over the channel of [some $open]" : "a soft blockage over every channel"}]

set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
set site_name [setting PLACE_SITE]
if {$halo_x eq "" || $halo_y eq ""} {
    set halo_x 0
    set halo_y 0
}

# ROWS
set bad_site {}
set outside {}
set in_halo {}
set rows [$block getRows]
foreach row $rows {
    set box [box_microns [$row getBBox]]
    lassign $box left lower right upper
    if {[[$row getSite] getName] ne $site_name} {
        lappend bad_site "[$row getName] [[$row getSite] getName]"
    }
    if {$left < $core_left - 0.001 || $right > $core_right + 0.001 || $lower < $core_bottom - 0.001 || $upper > $core_top + 0.001} {
        lappend outside [$row getName]
    }
    foreach inst $srams {
        lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
        set keepout [list [expr {$x1 - $halo_x + 0.001}] [expr {$y1 - $halo_y + 0.001}] [expr {$x2 + $halo_x - 0.001}] [expr {$y2 + $halo_y - 0.001}]]
        if {[overlaps $box $keepout]} {
            lappend in_halo "[$row getName] at [$inst getName]"
        }
    }
}
result rows/site [expr {[llength $rows] && ![llength $bad_site]}] \
    [expr {[llength $bad_site] ? [some $bad_site] : "[llength $rows] rows on $site_name"}]
result rows/core [expr {![llength $outside]}] [expr {[llength $outside] ? "outside the core: [some $outside]" : "all inside the core"}]
result keepout/halo [expr {$halo_x > 0 && $halo_y > 0 && ![llength $in_halo]}] \
    [expr {[llength $in_halo] ? [some $in_halo] : "no row within $halo_x x $halo_y um of an SRAM"}]

# The rows must cover the core apart from the SRAMs and their halos, to within four rows' area. Each
# band of one row height is measured as a union of intervals, since the halos of abutting SRAMs overlap.
proc union_length {intervals} {
    set total 0.0
    set reach -1e9
    foreach interval [lsort -real -index 0 $intervals] {
        lassign $interval from to
        if {$to <= $reach} {
            continue
        }
        set total [expr {$total + $to - max($from, $reach)}]
        set reach $to
    }
    return $total
}
set row_height [expr {[llength $rows] ? [microns [[[lindex $rows 0] getSite] getHeight]] : 0}]
set bands [expr {$row_height > 0 ? int(round(($core_top - $core_bottom) / $row_height)) : 0}]
array set band_intervals {}
foreach row $rows {
    lassign [box_microns [$row getBBox]] left lower right upper
    lappend band_intervals([expr {int(round(($lower - $core_bottom) / $row_height))}]) [list $left $right]
}
set uncovered 0.0
for {set band 0} {$band < $bands} {incr band} {
    set lower [expr {$core_bottom + $band * $row_height}]
    set upper [expr {$lower + $row_height}]
    set intervals [expr {[info exists band_intervals($band)] ? $band_intervals($band) : {}}]
    foreach inst $srams {
        lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
        if {$y1 - $halo_y < $upper - 0.001 && $y2 + $halo_y > $lower + 0.001} {
            lappend intervals [list [expr {max($core_left, $x1 - $halo_x)}] [expr {min($core_right, $x2 + $halo_x)}]]
        }
    }
    set uncovered [expr {$uncovered + ($core_right - $core_left - [union_length $intervals]) * $row_height}]
}
set allowance [expr {4 * $row_height * ($core_right - $core_left)}]
result rows/cover [expr {$bands > 0 && $uncovered <= $allowance}] \
    [format "%.0f um2 of the core outside the SRAM keep-outs has no row, at most %.0f um2" $uncovered $allowance]

# PIN SIDES
# The south SRAM row fills the lowest quarter to third of the west edge, and the clock and reset pins
# enter just above it. They count as at the southwest corner within 40% of the die from it.
set south_spans {}
foreach inst $south {
    lassign [box_microns [$inst getBBox]] left lower right upper
    lappend south_spans [list $left $right]
}
set rules {
    {clk clk_phase rst_n}           corner
    {eq_*}                          west
    {scan_en scan_mode scan_in*}    west
    {ldpc_apr_*}                    east_upper
    {ldpc_ext_*}                    east_lower
    {scan_out*}                     east
    {axi_*}                         south_gap
}
set misplaced {}
set unplanned {}
set port_count 0
set layer_faults {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    incr port_count
    set name [$bterm getName]
    set side ""
    foreach {patterns planned} $rules {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $planned
                break
            }
        }
        if {$side ne ""} {
            break
        }
    }
    if {$side eq ""} {
        lappend unplanned $name
        continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [box_microns $box]
            set layer [[$box getTechLayer] getName]
            if {$layer ni $signal_layers} {
                lappend layer_faults "$name on $layer"
            }
        }
    }
    if {![llength $boxes]} {
        lappend misplaced "$name not placed"
        continue
    }
    lassign [lindex $boxes 0] x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    set west [expr {abs($x1 - $die_left) < 0.001}]
    set east [expr {abs($x2 - $die_right) < 0.001}]
    set south_edge [expr {abs($y1 - $die_bottom) < 0.001}]
    switch $side {
        corner {
            set good [expr {($west && $y - $die_bottom <= 0.4 * $die_height) || ($south_edge && $x - $die_left <= 0.4 * $die_width)}]
        }
        west {
            set good $west
        }
        east {
            set good $east
        }
        east_upper {
            set good [expr {$east && $y >= $die_bottom + $die_height / 2 - 0.5}]
        }
        east_lower {
            set good [expr {$east && $y <= $die_bottom + $die_height / 2 + 0.5}]
        }
        south_gap {
            set good $south_edge
            foreach span $south_spans {
                if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
                    set good 0
                }
            }
        }
    }
    if {!$good} {
        lappend misplaced [format "%s at (%.2f, %.2f), planned %s" $name $x $y $side]
    }
}
result pins/sides [expr {$port_count > 0 && ![llength $misplaced]}] \
    [expr {[llength $misplaced] ? [some $misplaced] : "$port_count signal pins on their planned edges"}]
result pins/planned [expr {![llength $unplanned]}] [expr {[llength $unplanned] ? "no planned edge for [some $unplanned]" : "every port has a planned edge"}]

# ROUTING LAYERS
result layers/pins [expr {![llength $layer_faults]}] \
    [expr {[llength $layer_faults] ? [some $layer_faults] : "every signal pin on [lindex $signal_layers 0] to [lindex $signal_layers end]"}]

set supply_on {}
set signal_straps {}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer eq "NULL"} {
                continue
            }
            set layer_name [$layer getName]
            if {!$supply} {
                lappend signal_straps "[$net getName] on $layer_name"
            } elseif {$layer_name in $supply_layers} {
                dict set supply_on $layer_name [$net getName] 1
            }
        }
    }
}
set unfed {}
foreach layer $supply_layers {
    foreach net {VDD VSS} {
        if {![dict exists $supply_on $layer $net]} {
            lappend unfed "$net on $layer"
        }
    }
}
result layers/supply [expr {![llength $unfed] && ![llength $signal_straps]}] \
    [expr {[llength $unfed] || [llength $signal_straps] ? "missing [some $unfed]; signal straps [some $signal_straps]" : "VDD and VSS straps on [join $supply_layers { and }], no signal straps"}]

# CELLS
set barred [barred_cells $standard_cells]
result cells/barred [expr {![llength $barred]}] [expr {[llength $barred] ? [some $barred] : "no barred cell"}]

# SCAN CHAINS
array set master_role {}
proc role {master} {
    global master_role
    set name [$master getName]
    if {[info exists master_role($name)]} {
        return $master_role($name)
    }
    if {[$master isBlock]} {
        set role macro
    } elseif {[string match SDFH* $name]} {
        set role scan_flop
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
        set role flop
    } elseif {[string match ICG* $name]} {
        set role clock_gate
    } else {
        set inputs 0
        set outputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            switch [$mterm getIoType] {
                INPUT {incr inputs}
                OUTPUT {incr outputs}
            }
        }
        set role [expr {$inputs == 1 && $outputs == 1 ? "through" : "logic"}]
    }
    set master_role($name) $role
    return $role
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# The clock of a register, traced back through buffers, inverters and clock gates.
array set clock_of_net {}
proc clock_domain {net} {
    global clock_of_net
    set key [$net getName]
    if {[info exists clock_of_net($key)]} {
        return $clock_of_net($key)
    }
    set domain ""
    for {set depth 0} {$depth < 64 && $domain eq ""} {incr depth} {
        if {$net eq "NULL"} {
            set domain undriven
        } elseif {[llength [$net getBTerms]]} {
            set domain [[lindex [$net getBTerms] 0] getName]
        } elseif {[set iterm [driver $net]] eq ""} {
            set domain undriven
        } else {
            set inst [$iterm getInst]
            if {[regexp {^u_clock_reset[./]u_cfg_clk_buffer$} [$inst getName]]} {
                set domain cfg_clk
            } elseif {[role [$inst getMaster]] eq "clock_gate"} {
                set net [[$inst findITerm CLK] getNet]
            } elseif {[role [$inst getMaster]] eq "through"} {
                set net [input_net $inst]
            } else {
                set domain "logic at [$inst getName]"
            }
        }
    }
    set clock_of_net($key) $domain
    return $domain
}

# The scan inputs and scan output ports that a net reaches through buffers and inverters.
proc scan_loads {net} {
    set loads {}
    set pending [list $net]
    set seen {}
    while {[llength $pending] && [llength $seen] < 256} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend loads [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[role [$inst getMaster]] eq "scan_flop" && $pin eq "SI"} {
                lappend loads [list flop $inst]
            } elseif {[role [$inst getMaster]] eq "through"} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $loads
}

set scan_flops {}
set plain_flops {}
foreach inst $standard_cells {
    switch [role [$inst getMaster]] {
        scan_flop {dict set scan_flops [$inst getName] $inst}
        flop {lappend plain_flops [$inst getName]}
    }
}

set chain_faults {}
set on_chain {}
set core_lengths {}
set cfg_lengths {}
set index 0
while {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
    set chain "scan_in\[$index\]"
    set net [$port getNet]
    set length 0
    set domains {}
    set end ""
    while {$end eq ""} {
        if {$net eq "NULL"} {
            set end "a break after $length flops"
            break
        }
        set loads [scan_loads $net]
        if {![llength $loads]} {
            set end "no scan input after $length flops"
            break
        }
        if {[llength $loads] > 1} {
            set end "a fork into [llength $loads] scan inputs after $length flops"
            break
        }
        lassign [lindex $loads 0] kind target
        if {$kind eq "port"} {
            set end $target
            break
        }
        set name [$target getName]
        if {[dict exists $on_chain $name]} {
            set end "a second visit of $name"
            break
        }
        dict set on_chain $name $chain
        incr length
        dict set domains [clock_domain [[$target findITerm CLK] getNet]] 1
        set net [[$target findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$index\]"} {
        lappend chain_faults "$chain ends at $end"
    } elseif {$length == 0} {
        lappend chain_faults "$chain holds no flop"
    } elseif {[dict size $domains] != 1} {
        lappend chain_faults "$chain mixes [join [dict keys $domains] { and }]"
    } elseif {[dict keys $domains] eq "clk"} {
        lappend core_lengths $length
    } elseif {[dict keys $domains] eq "cfg_clk"} {
        lappend cfg_lengths $length
    } else {
        lappend chain_faults "$chain is clocked by [dict keys $domains]"
    }
    incr index
}
result scan/chains [expr {$index == $planned_chains && ![llength $chain_faults]}] \
    [expr {[llength $chain_faults] ? [some $chain_faults] : "$index chains, core lengths $core_lengths, configuration lengths $cfg_lengths"}]

# The configuration domain shifts at half the shift clock, so its chain may hold at most half the flops
# of the shortest core chain and still end with the others.
set shortest [expr {[llength $core_lengths] ? [tcl::mathfunc::min {*}$core_lengths] : 0}]
set longest_cfg [expr {[llength $cfg_lengths] ? [tcl::mathfunc::max {*}$cfg_lengths] : 0}]
result scan/configuration [expr {[llength $cfg_lengths] && $shortest > 0 && 2 * $longest_cfg <= $shortest}] \
    "[llength $cfg_lengths] configuration chains of at most $longest_cfg flops, shortest core chain $shortest"

set missing [lmap name [dict keys $scan_flops] {
    if {[dict exists $on_chain $name]} continue
    set name
}]
result scan/coverage [expr {[dict size $scan_flops] > 0 && ![llength $missing]}] \
    [expr {[llength $missing] ? "[llength $missing] of [dict size $scan_flops] scan flops on no chain: [some $missing]" : "all [dict size $scan_flops] scan flops on a chain"}]

set faults {}
foreach name [lsort $plain_flops] {
    if {[lsearch -exact [regsub -all {/} $excluded_flops .] [regsub -all {/} $name .]] < 0} {
        lappend faults "$name is not a scan flop"
    }
}
foreach name $excluded_flops {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {. /} $name]]
    }
    if {$inst eq "NULL"} {
        lappend faults "$name is missing"
    } elseif {[role [$inst getMaster]] eq "scan_flop" || [dict exists $on_chain [$inst getName]]} {
        lappend faults "$name is on a chain"
    }
}
result scan/excluded [expr {![llength $faults]}] \
    [expr {[llength $faults] ? [some $faults] : "divider, phase register and synchronizers off the chains, every other flop scanned"}]

# VERDICT
verdict
