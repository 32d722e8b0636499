# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M8 and M9 mesh alone carries current across the block, and its M9
# straps are the block's supply pins. M6 and M7 carry no power and are left
# to signals, so the M5 straps reach M8 through stacked vias.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps are 0.216 um wide (an odd multiple of the 24 nm grid, as the
# kit's width rule asks), so that each stack from M5 to M8 holds two columns
# of cuts. With 0.12 um straps and one column, run full-w6b dropped 3.05% on
# VDD against the 3% limit (runs/pdn-vias.rst).
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 1.2
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The default via arrays break the deck's cut spacing on V6 and V8. The
# stack from M5 to M8 keeps to seven rows of cuts, so that its M6 landing
# (0.52 um) stays under the 0.64 um that M6 allows across its direction, and
# to two columns: with three, the V6 cuts break the rule that a cut is as
# wide as its M7 landing.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 7 -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The SRAMs' M4 rails join the core M5 straps that cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -orient {R0 MY} \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid sram -layers {M4 M5}
