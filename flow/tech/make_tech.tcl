#!/usr/bin/env tclsh

proc fail {message} {
    puts stderr "make_tech: $message"
    exit 1
}

proc read_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

# SOURCES
if {![info exists ::env(FLOW_HOME)]} {
    fail "FLOW_HOME is not set"
}
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set out_dir [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build/tech"}]
set platform_config [file join $platform_dir config.mk]
set tech_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
set lib_dir [file join $platform_dir lib NLDM]
foreach path [list $platform_config $tech_lef $lib_dir] {
    if {![file exists $path]} {
        fail "$path is missing"
    }
}

# PLATFORM DEFAULTS
set platform_bars {}
array set platform_setting {}
array set library_template {}
set config_text [regsub -all {\\\n} [read_text $platform_config] " "]
foreach line [split $config_text "\n"] {
    if {[regexp {^\s*export\s+DONT_USE_CELLS\s*(\+?=)\s*(.*)$} $line -> operator value]} {
        if {$operator eq "="} {
            set platform_bars {}
        }
        lappend platform_bars {*}$value
    } elseif {[regexp {^\s*export\s+(M[A-Z_]*ROUTING_LAYER)\s*\??=\s*(\S+)} $line -> name value]} {
        set platform_setting($name) $value
    } elseif {[regexp {^\s*export\s+(WC|TC|BC)_NLDM_LIB_FILES_T\s*=\s*(.*)$} $line -> corner value]} {
        set library_template($corner) [string map [list {$(LIB_DIR)} $lib_dir] $value]
    }
}
if {![llength $platform_bars]} {
    fail "no DONT_USE_CELLS in $platform_config"
}
foreach corner {WC TC BC} {
    if {![info exists library_template($corner)]} {
        fail "no ${corner}_NLDM_LIB_FILES_T in $platform_config"
    }
}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
    if {![info exists platform_setting($name)]} {
        fail "no $name in $platform_config"
    }
}

# ROUTING LAYERS
set routing_layers {}
set layer ""
foreach line [split [read_text $tech_lef] "\n"] {
    if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
        continue
    }
    if {$layer ne "" && [regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type]} {
        if {$type eq "ROUTING"} {
            lappend routing_layers $layer
        }
        set layer ""
    }
}

set signal_bottom M2
set signal_top M7
set clock_bottom M4
set supply_only {M8 M9}

# Signal routing stays within the platform's own range, and M8 and M9 are kept for the power mesh.
proc layer_index {name} {
    set index [lsearch -exact $::routing_layers $name]
    if {$index < 0} {
        fail "layer $name is not a routing layer of the kit ($::routing_layers)"
    }
    return $index
}
if {[layer_index $signal_bottom] < [layer_index $platform_setting(MIN_ROUTING_LAYER)]
    || [layer_index $signal_top] > [layer_index $platform_setting(MAX_ROUTING_LAYER)]
    || [layer_index $clock_bottom] < [layer_index $platform_setting(MIN_CLK_ROUTING_LAYER)]} {
    fail "layer range $signal_bottom-$signal_top (clock from $clock_bottom) is wider than the platform's"
}
foreach name $supply_only {
    if {[layer_index $name] <= [layer_index $signal_top]} {
        fail "supply layer $name lies within the signal range"
    }
}

# CELLS OF THE KIT
# The libraries are those that the platform loads for a threshold, at each of its three corners.
set flavors {LVT L RVT R SLVT SL SRAM SRAM}
array set flavor_of {}
foreach {flavor suffix} $flavors {
    set names_by_corner {}
    foreach corner {WC TC BC} {
        set names {}
        foreach path [string map [list PLACEHOLDERVT $flavor] $library_template($corner)] {
            if {![file exists $path]} {
                fail "$path is missing"
            }
            foreach {match name} [regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} "\n[read_text $path]"] {
                lappend names $name
            }
        }
        lappend names_by_corner [lsort -unique $names]
    }
    if {[lindex $names_by_corner 0] ne [lindex $names_by_corner 1] || [lindex $names_by_corner 0] ne [lindex $names_by_corner 2]} {
        fail "$flavor cells differ between the WC, TC and BC libraries"
    }
    foreach name [lindex $names_by_corner 0] {
        if {![string match *_ASAP7_75t_$suffix $name]} {
            fail "$name does not carry the $flavor suffix"
        }
        set flavor_of($name) $flavor
    }
}
set kit_cells [lsort [array names flavor_of]]

# BARS
# Each pattern must match a cell of the kit, so that a renamed cell shows up here.
set bars {}
foreach pattern $platform_bars {
    lappend bars $pattern "bar of the platform"
}
lappend bars \
    DFFHQx4_ASAP7_75t_* "no scan twin, since no scan flop has a true output" \
    DFFASRHQNx1_ASAP7_75t_* "asynchronous set and reset, which no scan flop has" \
    DFFL*_ASAP7_75t_* "negative-edge flop" \
    DHLx*_ASAP7_75t_* "latch" \
    DLLx2_ASAP7_75t_* "latch" \
    DLLx3_ASAP7_75t_* "latch" \
    *_ASAP7_75t_SRAM "SRAM threshold" \
    DFF*_ASAP7_75t_R "flops are LVT" \
    DFF*_ASAP7_75t_SL "flops are LVT" \
    DLL*_ASAP7_75t_R "lockup latches are LVT" \
    DLL*_ASAP7_75t_SL "lockup latches are LVT"

set reason_of {}
foreach {pattern reason} $bars {
    set matched [lsearch -all -inline -glob $kit_cells $pattern]
    if {![llength $matched]} {
        fail "bar $pattern matches no cell of the kit"
    }
    foreach name $matched {
        if {![dict exists $reason_of $name]} {
            dict set reason_of $name $reason
        }
    }
}

# VT MIX
# LVT comes first, so it gives the flops, tie cells and hold buffers. RVT is there for leakage recovery
# and SLVT for the critical paths and the clock trunk, within the specification's share.
set vt_list {LVT RVT SLVT}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set trunk_buffers {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set lockup_latch DLLx1_ASAP7_75t_L

foreach name [concat $clock_buffers $trunk_buffers $lockup_latch] {
    if {![info exists flavor_of($name)] || [dict exists $reason_of $name]} {
        fail "$name is not a usable cell of the kit"
    }
}

# CELL LIST
set allowed 0
file mkdir $out_dir
set table [open [file join $out_dir cells.tsv] w]
puts $table "cell\tflavor\tuse\treason"
foreach name $kit_cells {
    set flavor $flavor_of($name)
    if {[dict exists $reason_of $name]} {
        puts $table "$name\t$flavor\tno\t[dict get $reason_of $name]"
    } elseif {$flavor ni $vt_list} {
        puts $table "$name\t$flavor\tno\tthreshold not loaded"
    } else {
        puts $table "$name\t$flavor\tyes\t"
        incr allowed
    }
}
close $table

# MAKE INCLUDE
set patterns [dict keys [dict create {*}$bars]]
set include [open [file join $out_dir tech.mk] w]
puts $include "# Written by flow/tech/make_tech.tcl from $platform_dir."
puts $include ""
puts $include "export ASAP7_USE_VT = $vt_list"
puts $include ""
puts $include "export MIN_ROUTING_LAYER = $signal_bottom"
puts $include "export MAX_ROUTING_LAYER = $signal_top"
puts $include "export MIN_CLK_ROUTING_LAYER = $clock_bottom"
puts $include "TECH_SUPPLY_ONLY_LAYERS = $supply_only"
puts $include ""
puts $include "export CTS_BUF_LIST = $clock_buffers"
puts $include "TECH_TRUNK_BUFFERS = $trunk_buffers"
puts $include "TECH_LOCKUP_LATCH = $lockup_latch"
puts $include ""
puts $include "# The platform's config.mk sets DONT_USE_CELLS with '=', so pass this on make's command line."
puts $include "TECH_DONT_USE_CELLS = $patterns"
close $include

puts "make_tech: [llength $kit_cells] kit cells, $allowed usable in $vt_list, [llength $patterns] bars"
puts "make_tech: signal layers $signal_bottom-$signal_top, clock from $clock_bottom, supply only on $supply_only"
puts "make_tech: wrote [file join $out_dir tech.mk] and [file join $out_dir cells.tsv]"
