# BARRED CELLS
# ORFS's placement repair step loads the design without the technology
# set-up's bars, and this hook runs before its repair_timing, so the bars
# set here hold for the hook's repairs and for the step's own.
set_dont_use $::env(DONT_USE_CELLS)

# CONSTRAINTS
# The floorplan's copy of the SDC can time a little differently from the
# file itself, which the stage margin check reads, so repair reads the file.
source $::env(HMAP_SDC)

# SCAN ENABLE TREE
# Both modes hold scan_en and scan_mode by case analysis, so the resizer sees
# no slew on them, and one port was left driving every scan flop (117 ns of
# slew once the case was lifted). The case is lifted while the design is
# repaired.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -verbose
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# SETUP MARGIN
# Repair works up to the placement stage margin, not to zero, because the
# clock tree and routing take that much from the placed slack. The flow's own
# repair follows for hold.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(HMAP_SETUP_MARGIN) -repair_tns 100 -verbose
