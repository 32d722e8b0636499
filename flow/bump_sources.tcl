read_db $::env(RESULTS_DIR)/$::env(HMAP_SOURCE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# BUMPS
# The SoC's bumps stand on a 40 um grid over the block, VDD and VSS
# alternating along each row and column. The first bump centre sits half a
# pitch in from the die's southwest corner.
set pitch 40.0
set pad 16.0
set offset [expr {$pitch / 2}]

# M9 STRAPS
set straps {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      dict lappend straps $net_name [list \
        [ord::dbu_to_microns [$wire xMin]] [ord::dbu_to_microns [$wire yMin]] \
        [ord::dbu_to_microns [$wire xMax]] [ord::dbu_to_microns [$wire yMax]]]
    }
  }
}

# SOURCE POINTS
# Each bump feeds its own net at every M9 strap of that net under its pad.
set points [dict create VDD {} VSS {}]
for {set column 0} {$offset + $column * $pitch < $die_width} {incr column} {
  for {set row 0} {$offset + $row * $pitch < $die_height} {incr row} {
    set x [expr {$offset + $column * $pitch}]
    set y [expr {$offset + $row * $pitch}]
    set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    foreach strap [dict get $straps $net_name] {
      lassign $strap left bottom right top
      if {$right < $x - $pad / 2 || $left > $x + $pad / 2 || $y < $bottom || $y > $top} continue
      dict lappend points $net_name [format {["M9", %.3f, %.3f]} [expr {($left + $right) / 2}] $y]
    }
  }
}

set output [open $::env(REPORTS_DIR)/power_sources.toml w]
dict for {net_name list} $points {
  if {[llength $list] == 0} {
    utl::error FLW 960 "no M9 strap of $net_name lies under a bump"
  }
  puts $output "sources.$net_name = \[[join $list {, }]\]"
  utl::info FLW 961 "$net_name: [llength $list] source points"
}
close $output
