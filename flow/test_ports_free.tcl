# TEST PORTS FREE FOR ELECTRICAL REPAIR
# The func constraints hold scan_en and scan_mode at 0 by case analysis, and
# repair_design leaves a net with a constant value alone. The sign-off
# command checks slew and capacitance in both modes, and in the shift mode
# those nets toggle. Once the clock gates are split into clones across the
# die (flow/gate_clones.tcl), their test-enable pins hang on the scan_en net
# that placement buffered for a smaller area: in run route-regions, two
# clones of the control gate read 445.5 and 424.2 ps of slew at their SE pins
# after the ECO (limit 320 ps), and repair_design reported no violation. A
# trial on that run's clock-tree database, with the case analysis lifted,
# buffered the three nets with 5 cells and brought the pins to 156.8 to
# 185.8 ps on the placement estimate.
#
# hmap_repair_design_all_modes runs its arguments (a repair_design call)
# with the case analysis on these ports lifted, and sets it again after.
proc hmap_repair_design_all_modes {args} {
  set ports [get_ports {scan_en scan_mode}]
  unset_case_analysis $ports
  uplevel 1 $args
  set_case_analysis 0 $ports
}
