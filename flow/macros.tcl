set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set channel $::env(HMAP_CHANNEL)

# SRAMS BY BUFFER AND NUMBER
set srams [dict create]
foreach inst [find_macros] {
  if {![regexp {^u_(sample|apriori|extrinsic)_ram([0-9]+)[./]u_macro$} [$inst getName] -> buffer number]} {
    utl::error FLW 910 "unexpected macro [$inst getName]"
  }
  dict set srams ${buffer}$number $inst
}
if {[dict size $srams] != 16} {
  utl::error FLW 911 "found [dict size $srams] SRAMs, expected 16"
}

set sram_master [[dict get $srams sample0] getMaster]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set pair_width [expr {2 * $sram_width + $channel}]

proc snap_to_site {x origin site_width} {
  return [expr {$origin + ceil(($x - $origin) / $site_width - 1e-6) * $site_width}]
}

# ROWS
# Each row holds two pairs flush with the west core edge and two flush with
# the east edge. In a pair the west SRAM is mirrored, so both pin edges face
# the channel between them.
set north_y [expr {$core_top - $sram_height}]
set south_y $core_bottom
set east_start [expr {$core_right - 2 * $pair_width - 4 * $site_width}]
set layout [list \
  $north_y $core_left  {sample0 sample1 sample2 sample3} \
  $north_y $east_start {apriori0 apriori1 apriori2 apriori3} \
  $south_y $core_left  {sample4 sample5 sample6 sample7} \
  $south_y $east_start {extrinsic0 extrinsic1 extrinsic2 extrinsic3}]

set channels {}
foreach {y x names} $layout {
  foreach {mirrored plain} $names {
    set x [snap_to_site $x $core_left $site_width]
    place_macro -macro_name [[dict get $srams $mirrored] getName] -location [list $x $y] -orientation MY
    set channel_left [expr {$x + $sram_width}]
    set x [snap_to_site [expr {$channel_left + $channel}] $core_left $site_width]
    place_macro -macro_name [[dict get $srams $plain] getName] -location [list $x $y] -orientation R0
    lappend channels [list $channel_left $y $x [expr {$y + $sram_height}]]
    set x [expr {$x + $sram_width}]
  }
}

foreach inst [find_macros] {
  $inst setPlacementStatus FIRM
}

# CHANNEL BLOCKAGES
# Soft blockages keep global placement out of the channels, so the hold
# buffers on the SRAM inputs can be legalized there after the clock tree.
foreach box $channels {
  lassign $box x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
  $blockage setSoft
}
utl::info FLW 912 [format "placed 16 SRAMs, pair width %.3f um, %d channels of %.3f um" $pair_width [llength $channels] $channel]
