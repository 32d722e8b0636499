# LEAF REACH
# The tree builder hangs a register that lies apart from the others straight
# on a branch net, or on a leaf whose driver is far away. Such a register is
# clocked a level early, or late by the length of its wire. Each register of
# a gated tree that sits on a branch net, or more than HMAP_LEAF_REACH from
# its driver, moves to the nearest leaf buffer within that reach of a tree
# of the same gate or one of its clones.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reach [expr {$::env(HMAP_LEAF_REACH) * $units}]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_clock_buffer {iterm} {
  return [string match BUF* [[[$iterm getInst] getMaster] getName]]
}

# Nets of one tree, with the registers on each
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_clock_buffer $iterm]} {
      set output [[$iterm getInst] getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets {*}[tree_nets [$output getNet]]
      }
    }
  }
  return $nets
}

# Leaves and stray registers by gate, the clones of a gate together, since
# they share its enable
set leaves [dict create]
set strays [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set root [[$inst findITerm GCLK] getNet]
  if {$root eq "NULL"} {
    continue
  }
  set family "[[[$inst findITerm ENA] getNet] getName] [[[$inst findITerm SE] getNet] getName]"
  foreach net [tree_nets $root] {
    set driver [net_driver $net]
    lassign [pin_centre $driver] driver_x driver_y
    set registers {}
    set branch 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_clock_buffer $iterm]} {
        set output [[$iterm getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          set branch 1
        }
      } elseif {![[[$iterm getInst] getMaster] isBlock]} {
        lappend registers $iterm
      }
    }
    if {!$branch && [is_clock_buffer $driver]} {
      dict lappend leaves $family [list $net $driver_x $driver_y]
    }
    foreach iterm $registers {
      lassign [pin_centre $iterm] x y
      if {$branch || abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        dict lappend strays $family $iterm
      }
    }
  }
}

set moved 0
set left {}
dict for {family iterms} $strays {
  foreach iterm $iterms {
    lassign [pin_centre $iterm] x y
    set best ""
    if {[dict exists $leaves $family]} {
      foreach leaf [dict get $leaves $family] {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if {$net ne [$iterm getNet] && $distance <= $reach && ($best eq "" || $distance < $best_distance)} {
          set best $net
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      lappend left [[$iterm getInst] getName]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    incr moved
  }
}
utl::info FLW 955 [format "clock tree: %d registers moved to a leaf within %.0f um, %d left where they were%s" \
  $moved $::env(HMAP_LEAF_REACH) [llength $left] [expr {[llength $left] ? ": [join [lrange $left 0 9] {, }]" : ""}]]
