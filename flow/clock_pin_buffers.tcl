# CLOCK PIN BUFFERS
# Sourced by the clock-tree step (flow/post_cts.tcl) and by the ECO stage
# (flow/eco.tcl). Every register whose clock pin sees more than the given
# slew, in the timing that is loaded, gets an SLVT buffer of its own. The
# slow pins of one clock net are grouped by place: a pin joins the first
# group whose first pin lies within HMAP_CLOCK_PIN_GROUP um (Manhattan), and
# each group gets one buffer at the centre of its pins, which then drives it. One buffer
# for a whole net stood between groups far apart in a trial on run
# full-w6c's placement and left both at the end of long wires (402.9 ps of
# insertion, 45 ps later than without it). Nets that are dont_touch or
# named in skip_nets (the trunk and the spine) are left alone. The new cells
# are PLACED at the centre and legalized by the caller's detailed_placement.
#
# Returns the list of buffered clock pins (OpenSTA pins).
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc hmap_buffer_clock_pins {limit master_name prefix {skip_nets {}}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 986 "clock pin buffer $master_name not found"
  }
  set slow_pins [dict create]
  set buffered_pins {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $limit} {
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin ne "NULL" && [$db_pin getNet] ne "NULL" && ![[$db_pin getNet] isDoNotTouch]
          && [[$db_pin getNet] getName] ni $skip_nets} {
        dict lappend slow_pins [[$db_pin getNet] getName] $db_pin
        lappend buffered_pins $pin
      }
    }
  }
  set units [$block getDbUnitsPerMicron]
  set reach [expr {$::env(HMAP_CLOCK_PIN_GROUP) * $units}]
  set groups {}
  dict for {net_name pins} $slow_pins {
    set seeds {}
    set members [dict create]
    foreach pin $pins {
      lassign [pin_centre $pin] x y
      set found -1
      for {set k 0} {$k < [llength $seeds]} {incr k} {
        lassign [lindex $seeds $k] seed_x seed_y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
          set found $k
          break
        }
      }
      if {$found < 0} {
        set found [llength $seeds]
        lappend seeds [list $x $y]
      }
      dict lappend members $found $pin
    }
    dict for {k group} $members {
      lappend groups [list $net_name $group]
    }
  }
  set index 0
  while {[$block findInst ${prefix}_buffer_$index] ne "NULL"} {
    incr index
  }
  set first $index
  foreach entry $groups {
    lassign $entry net_name pins
    set x 0
    set y 0
    foreach pin $pins {
      lassign [pin_centre $pin] pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set buffer [odb::dbInst_create $block $master ${prefix}_buffer_$index]
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    $net setSigType CLOCK
    $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$block findNet $net_name]
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
      $pin disconnect
      $pin connect $net
    }
    utl::info FLW 987 [format "clock pin buffers: %s on %s for %d register clock pins at (%.1f, %.1f) um" \
      [$buffer getName] $net_name [llength $pins] [expr {double($x) / [llength $pins] / $units}] \
      [expr {double($y) / [llength $pins] / $units}]]
    incr index
  }
  utl::info FLW 982 [format "clock pin buffers: %d %s for %d register clock pins over %.0f ps at the slow corner" \
    [expr {$index - $first}] $master_name [llength $buffered_pins] $limit]
  return $buffered_pins
}
