# BARRED CELLS
# ORFS's floorplan step loads the design without the technology set-up's
# bars and then repairs setup by resizing and Vt swaps. This hook runs
# before that repair, so the bars set here hold for it.
set_dont_use $::env(DONT_USE_CELLS)

# SCAN FLOPS
# The swap comes before the area is measured, so that the outline counts the
# larger scan flops and placement starts at the planned utilization.
source $::env(HMAP_FLOW_DIR)/scan_swap.tcl

# CELL AND SRAM AREA
set block [ord::get_db_block]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The core height steps by the least common multiple of two rows and the M4
# track pitch, so that both core edges lie on the M4 track grid and SRAMs
# flush with either edge have their pins on track. With a margin of one such
# step, a 3:2 die then keeps the core width on the site grid.
set db [ord::get_db]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set rail_pitch [expr {2 * [$site getHeight]}]
set track_pitch [[[$db getTech] findLayer M4] getPitch]
set a $rail_pitch
set b $track_pitch
while {$b} {
  lassign [list $b [expr {$a % $b}]] a b
}
set step [ord::dbu_to_microns [expr {$rail_pitch / $a * $track_pitch}]]
set site_width [ord::dbu_to_microns [$site getWidth]]
set margin $step
set aspect $::env(HMAP_ASPECT_RATIO)
set target [expr {$::env(HMAP_UTILIZATION) / 100.0}]

set best_steps 0
set best_error 1.0
for {set steps 10} {$steps < 400} {incr steps} {
  set core_height [expr {$steps * $step}]
  set die_height [expr {$core_height + 2 * $margin}]
  set core_width [expr {$aspect * $die_height - 2 * $margin}]
  set utilization [expr {($cell_area + $sram_area) / ($core_width * $core_height)}]
  if {abs($utilization - $target) < $best_error} {
    set best_error [expr {abs($utilization - $target)}]
    set best_steps $steps
  }
}

set core_height [expr {$best_steps * $step}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {$aspect * $die_height}]
set core_width [expr {$die_width - 2 * $margin}]
set sites [expr {$core_width / $site_width}]
if {abs($sites - round($sites)) > 1e-6} {
  utl::error FLW 901 "core width $core_width um is off the site grid"
}

set utilization [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]
utl::info FLW 900 [format "outline: cells %.1f um2, SRAMs %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $sram_area $die_width $die_height $core_width $core_height $utilization]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
