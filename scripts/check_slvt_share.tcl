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
        puts "SLVT SHARE FAIL: [expr {$failed == 1 ? "1 item" : "$failed items"}] failed"
        exit 1
    }
    puts "SLVT SHARE PASS"
    exit 0
}

proc percent {part whole} {
    return [expr {$whole ? 100.0 * $part / $whole : 0.0}]
}

set slvt_limit_pct 25.0

# DATABASE
if {![info exists ::env(HMAP_DB)] || ![file exists $::env(HMAP_DB)]} {
    result database 0 "HMAP_DB must name a database ([expr {[info exists ::env(HMAP_DB)] ? "'$::env(HMAP_DB)' does not exist" : "not set"}])"
    verdict
}
read_db $::env(HMAP_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    result database 0 "$::env(HMAP_DB) holds no block"
    verdict
}
result database 1 $::env(HMAP_DB)

# COUNT
# A cell counts when its master is a row cell with a signal pin, the rule of signoff's placed_cells, so
# taps, fill and decap are left out and tie cells are in. The share of every row cell is printed too.
array set counted {LVT 0 RVT 0 SLVT 0 SRAM 0}
array set physical {LVT 0 RVT 0 SLVT 0 SRAM 0}
set unknown {}
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]]} {
        incr macros
        continue
    }
    set name [$master getName]
    switch -regexp -- $name {
        {_ASAP7_75t_L$}    {set flavor LVT}
        {_ASAP7_75t_R$}    {set flavor RVT}
        {_ASAP7_75t_SL$}   {set flavor SLVT}
        {_ASAP7_75t_SRAM$} {set flavor SRAM}
        default {
            lappend unknown $name
            continue
        }
    }
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
            break
        }
    }
    if {$signal} {
        incr counted($flavor)
    } else {
        incr physical($flavor)
    }
}
set unknown [lsort -unique $unknown]
result flavors [expr {![llength $unknown]}] \
    [expr {[llength $unknown] ? "row cells of no known threshold: [lrange $unknown 0 4]" : "every row cell is LVT, RVT, SLVT or SRAM"}]

set cells [expr {$counted(LVT) + $counted(RVT) + $counted(SLVT) + $counted(SRAM)}]
set row_cells [expr {$cells + $physical(LVT) + $physical(RVT) + $physical(SLVT) + $physical(SRAM)}]
if {$cells == 0} {
    result cells 0 "no standard cell with a signal pin in the database"
    verdict
}

# SPLIT
puts [format "      %-18s %d cells, %d macros; taps, fill and decap %d more" split $cells $macros [expr {$row_cells - $cells}]]
foreach flavor {LVT RVT SLVT SRAM} {
    puts [format "      %-18s %6d  %5.2f%%" $flavor $counted($flavor) [percent $counted($flavor) $cells]]
}
result sram_threshold [expr {$counted(SRAM) == 0}] "$counted(SRAM) cells of the SRAM threshold, which the flow must not use"

# SHARE
set share [percent $counted(SLVT) $cells]
result slvt/cells [expr {$share <= $slvt_limit_pct}] \
    [format "%.2f%% (%d of %d cells), at most %.0f%%" $share $counted(SLVT) $cells $slvt_limit_pct]

# Fill can come in every threshold, so the share of all row cells is shown but not judged.
set all_slvt [expr {$counted(SLVT) + $physical(SLVT)}]
puts [format "      %-18s %.2f%% (%d of %d, taps, fill and decap included)" slvt/row_cells [percent $all_slvt $row_cells] $all_slvt $row_cells]

verdict
