set design $::env(DESIGN_NAME)
set view_dir $::env(HMAP_VIEW_DIR)
set corner [expr {[info exists ::env(HMAP_VIEW_CORNER)] ? $::env(HMAP_VIEW_CORNER) : ""}]

# LIBRARIES
# One corner a session. With several loaded, the fast model takes the slow
# corner's clock-to-output, which hides hold misses at the top. The SRAM has
# a typical view only, which is loaded at every corner.
if {$corner ne ""} {
  set kit_corner [dict get {SS WC TT TC FF BC} $corner]
  set libraries $::env(${kit_corner}_NLDM_LIB_FILES)
  if {[info exists ::env(ADDITIONAL_LIBS)]} {
    lappend libraries {*}$::env(ADDITIONAL_LIBS)
  }
  foreach library $libraries {
    read_liberty $library
  }
}
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# SUPPLY PINS
set supply_ports {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  dict set supply_ports [$bterm getName] [$bterm getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set supply_layers [[$box getTechLayer] getName] 1
    }
  }
}
if {[dict size $supply_ports] == 0 || [dict size $supply_layers] != 1} {
  utl::error FLW 990 "expected supply pins on one layer, found [dict keys $supply_ports] on [dict keys $supply_layers]"
}
set supply_layer [$tech findLayer [lindex [dict keys $supply_layers] 0]]

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# The first and last index of a pin group in Liberty text
proc pin_group {text name} {
  set start [string first "pin(\"$name\") \{" $text]
  if {$start < 0} {
    return {}
  }
  set depth 0
  for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" {incr depth}
      "\}" {
        if {[incr depth -1] == 0} {
          return [list $start $index]
        }
      }
    }
  }
  return {}
}

# ABSTRACT
# The abstract blocks every routing layer below the supply pins, M8 included,
# since the block's own straps fill it. The supply pin layer itself gets no
# obstruction, because one over the whole block would hide the M9 pins from
# the top's grid. Implant layers are left out.
if {$corner eq ""} {
  set raw $::env(OBJECTS_DIR)/${design}_abstract.lef
  write_abstract_lef -bloat_occupied_layers $raw

  set blocked {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < [$supply_layer getRoutingLevel]} {
      lappend blocked [$layer getName]
    }
  }

  set lines {}
  set in_obstruction 0
  set keep 1
  foreach line [split [read_text $raw] "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set keep 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set keep [expr {$layer in $blocked}]
    }
    if {$keep} {
      lappend lines $line
    }
  }
  set text [join $lines "\n"]

  dict for {name type} $supply_ports {
    if {![regexp "PIN $name\\s+DIRECTION INOUT ;\\s+USE $type ;\\s+PORT\\s+LAYER [$supply_layer getName] ;" $text]} {
      utl::error FLW 991 "the abstract has no $type pin $name on [$supply_layer getName]"
    }
  }
  write_text $view_dir/$design.lef $text
  utl::info FLW 992 "abstract: obstructions on $blocked, supply pins [dict keys $supply_ports] on [$supply_layer getName]"
  exit
}

# CONSTRAINTS
# The model is written from the specification's SDC without its port drive
# and load. A driving cell on the clock port would be counted into every arc,
# and the tool would add the outside load to the clock-to-output tables a
# second time.
set ::clock_tree_built 1
proc set_driving_cell {args} {}
proc set_load {args} {}
read_sdc $::env(HMAP_VIEW_SDC)

# PARASITICS
read_spef $::env(RESULTS_DIR)/6_final.spef

# TIMING MODEL
set raw $::env(OBJECTS_DIR)/${design}_${corner}_model.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $raw
set cfg_registers [llength [all_registers -clock cfg_clk -clock_pins]]
set cfg_period [get_property [get_clocks cfg_clk] period]

# CONFIGURATION CLOCK ARCS
# The tool puts arcs only on the pins that a clock is defined on, so the
# ports timed against cfg_clk get none. A second model is written with the
# clk port added to cfg_clk's pins and cfg_clk stopped at that port. Its
# arcs then start at the clk pin, on the rising edges on which cfg_clk
# rises, and keep the divider and the cfg_clk tree in their figures.
create_generated_clock -name cfg_clk -source [get_ports clk] -master_clock clk -divide_by 2 -add \
  [concat [get_property [get_clocks cfg_clk] sources] [get_ports clk]]
set_sense -type clock -stop_propagation -clocks [get_clocks cfg_clk] [get_ports clk]
set_propagated_clock [get_clocks cfg_clk]

set raw_cfg $::env(OBJECTS_DIR)/${design}_${corner}_cfg_model.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $raw_cfg

# Same registers, same period
set registers [llength [all_registers -clock cfg_clk -clock_pins]]
set period [get_property [get_clocks cfg_clk] period]
if {$registers != $cfg_registers || $period != $cfg_period} {
  utl::error FLW 997 "cfg_clk on the clk port reaches $registers registers with a period of $period,\
    the SDC's reaches $cfg_registers with $cfg_period"
}

# The tool writes the clock-tree arcs only for a pin with one clock, so the
# clk pin comes from the first model.
set text [read_text $raw_cfg]
set clock_text [read_text $raw]
set clock_group [pin_group $clock_text clk]
set cfg_group [pin_group $text clk]
if {$clock_group eq "" || $cfg_group eq ""} {
  utl::error FLW 998 "no complete clk pin in $raw or $raw_cfg"
}
set text [string replace $text {*}$cfg_group [string range $clock_text {*}$clock_group]]

# SUPPLY PINS AND AREA
# The tool writes the supply ports as signal inputs and the area without its
# semicolon. They become pg_pins on the corner's voltage, and the area is the
# footprint.
if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
  utl::error FLW 993 "no nom_voltage in $raw"
}
set maps {}
dict for {name type} $supply_ports {
  set level [expr {$type eq "POWER" ? $voltage : 0}]
  append maps "  voltage_map ($name, $level);\n"
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set pg_pin "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n    }"
  if {[regsub "pin\\(\"$name\"\\) \\{\[^{}\]*\\}" $text $pg_pin text] != 1} {
    utl::error FLW 994 "supply pin $name not found in $raw"
  }
}
regsub {(nom_voltage\s*:[^\n]*\n)} $text "\\1$maps" text

set die [$block getDieArea]
set footprint [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
if {[regsub {\n(\s*)area : [0-9.]+\s*;?\s*\n} $text [format "\n\\1area : %.4f;\n" $footprint] text] != 1} {
  utl::error FLW 995 "no cell area in $raw"
}
write_text $view_dir/${design}_$corner.lib $text
utl::info FLW 996 "timing model $corner: [llength $libraries] libraries, voltage $voltage V"
