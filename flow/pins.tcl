set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# SRAM ROWS
# Side pins stay within the band between the SRAM rows, and the AXI pins
# within the gap at the centre of the south row.
set band_bottom 0.0
set band_top $die_height
set gap_left 0.0
set gap_right $die_width
foreach inst [find_macros] {
  set box [$inst getBBox]
  set left [ord::dbu_to_microns [$box xMin]]
  set right [ord::dbu_to_microns [$box xMax]]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set top [ord::dbu_to_microns [$box yMax]]
  if {$bottom < $die_height / 2} {
    set band_bottom [expr {max($band_bottom, $top)}]
    if {$right < $die_width / 2} {
      set gap_left [expr {max($gap_left, $right)}]
    } else {
      set gap_right [expr {min($gap_right, $left)}]
    }
  } else {
    set band_top [expr {min($band_top, $bottom)}]
  }
}
set middle [expr {($band_bottom + $band_top) / 2}]

proc names {pattern} {
  set found {}
  foreach port [get_ports $pattern] {
    lappend found [get_full_name $port]
  }
  if {$found eq {}} {
    utl::error FLW 940 "no port matches $pattern"
  }
  return [lsort -dictionary $found]
}

proc region {edge from to} {
  return [format "%s:%.2f-%.2f" $edge $from $to]
}

# WEST EDGE
# The clock, its phase and the core reset come in at the southwest corner
# from the read channel's spine.
set_io_pin_constraint -group -order -region [region left $band_bottom [expr {$band_bottom + 3}]] \
  -pin_names {clk clk_phase rst_n}
set_io_pin_constraint -group -order -region [region left [expr {$band_bottom + 3}] [expr {$band_bottom + 10}]] \
  -pin_names [concat [names scan_en] [names scan_mode] [names scan_in*]]
set_io_pin_constraint -group -order -region [region left [expr {$band_bottom + 10}] $band_top] \
  -pin_names [names eq_*]

# EAST EDGE
set_io_pin_constraint -group -order -region [region right $middle $band_top] \
  -pin_names [names ldpc_apr_*]
set_io_pin_constraint -group -order -region [region right $band_bottom $middle] \
  -pin_names [concat [names ldpc_ext_*] [names scan_out*]]

# SOUTH EDGE
set_io_pin_constraint -group -order -region [region bottom $gap_left $gap_right] \
  -pin_names [names axi_*]
