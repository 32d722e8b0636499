source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(HMAP_CHECK_DB)
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
tee -quiet -variable sdc_log [list read_sdc $::env(SDC_FILE)]
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|matches no|no .* objects} $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}
if {[llength [all_clocks]] == 0} {
  lappend failures "the constraints define no clock"
}

tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
foreach line [split $setup_log "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "check_setup: $line"
  }
}

# MACROS
set core [$block getCoreArea]
set macros [find_macros]
if {[llength $macros] != 16} {
  lappend failures "found [llength $macros] SRAMs, expected 16"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "$name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}

# SUPPLY PINS
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend failures "[expr {$unconnected - 10}] more supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# RESULT
foreach failure $failures {
  puts "CI CHECK FAIL: $failure"
}
if {[llength $failures]} {
  utl::error FLW 950 "[llength $failures] flow checks failed"
}
puts "CI CHECK PASS: constraints, macros and supply pins of $::env(HMAP_CHECK_DB)"
