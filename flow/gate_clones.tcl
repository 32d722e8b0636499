# REGIONAL GATE CLONES
# A clk gate whose registers spread wider or taller than HMAP_GATE_REGION
# is split into clones, one for each region of that size that holds at least
# HMAP_GATE_REGION_MIN of its registers. Each clone shares the gate's clock,
# enable and test enable, drives the registers of its own region and stands
# at their centre. Each register of a sparse region joins the full region
# whose centre is nearest, unless the sparse region lies farther than
# HMAP_GATE_ISOLATION from every full one, and then it keeps a clone of its
# own.
# The SRAMs of a gate are split alike, by HMAP_SRAM_REGION, into clones of
# their own, so their trees are branches beside the registers' trees.
set region [expr {round($::env(HMAP_GATE_REGION) * $units)}]
set isolation [expr {round($::env(HMAP_GATE_ISOLATION) * $units)}]
set port_net [[$block findBTerm clk] getNet]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_at_centre {inst iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [pin_centre $iterm] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set master [$inst getMaster]
  set count [llength $iterms]
  $inst setLocation [expr {$x / $count - [$master getWidth] / 2}] [expr {$y / $count - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Pins grouped on a grid of squares of the region's size, largest group first
proc region_groups {iterms region minimum isolation} {
  set xs [lmap iterm $iterms {lindex [pin_centre $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [pin_centre $iterm] 1}]
  set west [tcl::mathfunc::min {*}$xs]
  set south [tcl::mathfunc::min {*}$ys]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $west)}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $south)}]
  set columns [expr {int(ceil(double($width) / $region))}]
  set rows [expr {int(ceil(double($height) / $region))}]
  set groups [dict create]
  foreach iterm $iterms x $xs y $ys {
    set column [expr {min($columns - 1, ($x - $west) * $columns / $width)}]
    set row [expr {min($rows - 1, ($y - $south) * $rows / $height)}]
    dict lappend groups "$column $row" $iterm
  }

  set full [dict filter $groups script {key members} {expr {[llength $members] >= $minimum}}]
  if {[dict size $full] == 0} {
    return [list $iterms]
  }
  set centres [dict create]
  dict for {key members} $full {
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [pin_centre $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    dict set centres $key [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  dict for {key members} $groups {
    if {[dict exists $full $key]} {
      continue
    }

    # A sparse group far from every full one keeps a gate of its own
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [pin_centre $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set isolated [expr {$isolation > 0}]
    dict for {other centre} $centres {
      if {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) <= $isolation} {
        set isolated 0
      }
    }
    if {$isolated} {
      dict set full $key $members
      continue
    }

    foreach iterm $members {
      lassign [pin_centre $iterm] x y
      set nearest ""
      dict for {other centre} $centres {
        set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $other
          set nearest_distance $distance
        }
      }
      dict lappend full $nearest $iterm
    }
  }
  set sizes [lmap key [dict keys $full] {list $key [llength [dict get $full $key]]}]
  return [lmap pair [lsort -integer -decreasing -index 1 $sizes] {dict get $full [lindex $pair 0]}]
}

proc make_clone {block gate suffix iterms} {
  set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$suffix"]
  foreach name {CLK ENA SE} {
    [$clone findITerm $name] connect [[$gate findITerm $name] getNet]
  }
  set gated [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_$suffix"]
  $gated setSigType CLOCK
  [$clone findITerm GCLK] connect $gated
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $gated
  }
  place_at_centre $clone $iterms
  return $clone
}

# SRAMS BY GATE
set gate_srams [dict create]
foreach entry $::hmap_sram_clocks {
  lassign $entry name gated_name
  set driver ""
  foreach iterm [[$block findNet $gated_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  if {$driver eq "" || ![string match ICG* [[[$block findInst $driver] getMaster] getName]]} {
    utl::error FLW 951 "$name is clocked from $gated_name, which no clock gate drives"
  }
  dict lappend gate_srams $driver [[$block findInst $name] findITerm clk]
}

set clones {}
set split_count 0
foreach gate $gates {
  if {[[$gate findITerm CLK] getNet] ne $port_net} {
    continue
  }
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    continue
  }

  # The largest region stays on the gate itself
  set groups [region_groups $loads $region $::env(HMAP_GATE_REGION_MIN) $isolation]
  place_at_centre $gate [lindex $groups 0]
  set index 0
  foreach group [lrange $groups 1 end] {
    lappend clones [make_clone $block $gate region_[incr index] $group]
  }
  if {$index > 0} {
    incr split_count
  }
  utl::info FLW 952 "clock tree: [$gate getName], [llength $loads] registers in [llength $groups] regions"

  # SRAM branches
  if {[dict exists $gate_srams [$gate getName]]} {
    set index 0
    set sram_region [expr {round($::env(HMAP_SRAM_REGION) * $units)}]
    foreach group [region_groups [dict get $gate_srams [$gate getName]] $sram_region 1 0] {
      lappend clones [make_clone $block $gate sram_[incr index] $group]
    }
    utl::info FLW 953 "clock tree: [$gate getName], [llength [dict get $gate_srams [$gate getName]]] SRAMs in $index regions"
  }
}
lappend gates {*}$clones
set ::hmap_sram_clocks {}
utl::info FLW 954 "clock tree: $split_count gates split by region, [llength $clones] clones in all"
