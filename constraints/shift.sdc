# Every figure below is in ps and fF. Stop if a Liberty file in other units was read first.
if {abs([sta::unit_scale time] - 1e-12) > 1e-15 || abs([sta::unit_scale capacitance] - 1e-15) > 1e-18} {
    error "shift.sdc expects ps and fF, the units of the ASAP7 cell libraries"
}

# CORE CLOCK
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# CONFIGURATION CLOCK
# The divider keeps running in shift and follows clk_phase, so cfg_clk shifts at half the shift clock.
# The clock is defined on the buffer after the divider flop, because a generated clock on the flop's own
# output stops the clock tree builder.
create_generated_clock -name cfg_clk -source [get_ports clk] -divide_by 2 [get_pins u_clock_reset.u_cfg_clk_buffer/Y]
set_clock_uncertainty -setup 35 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its delays are derated twice as far.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# MODE
# Shift mode bypasses both reset synchronizers, so the tester holds the resets directly.
set_case_analysis 1 [get_ports scan_mode]

# Shift mode selects the scan input of every scan flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at our registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_cfg [at_mean_arrival cfg_clk]

# CORE CLOCK PORTS
set core_budget [expr {0.4 * $clk_period}]
# Scan chain 7 holds the configuration registers and shifts on cfg_clk: its ports are below.
set core_inputs [get_ports {clk_phase eq_valid eq_data[*] eq_last ldpc_apr_valid ldpc_apr_data[*] ldpc_apr_slot ldpc_apr_last ldpc_ext_ready scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {eq_ready ldpc_apr_ready ldpc_ext_valid ldpc_ext_data[*] ldpc_ext_slot ldpc_ext_last ldpc_ext_final scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max $core_budget $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max $core_budget $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# CONFIGURATION CLOCK PORTS
set cfg_budget [expr {0.4 * 2 * $clk_period}]
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready scan_in[7]}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] scan_out[7]}]
set_input_delay {*}$outside_cfg -max $cfg_budget $axi_inputs
set_input_delay {*}$outside_cfg -min 0 $axi_inputs
set_output_delay {*}$outside_cfg -max $cfg_budget $axi_outputs
set_output_delay {*}$outside_cfg -min 0 $axi_outputs

# RESETS
# rst_n is asynchronous and, with the synchronizer bypassed, reaches every synchronous reset and the
# stream handshakes directly. Bound it to one clk period.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period

# The tester holds rst_n steady through a shift, so its paths have no hold or removal check.
set_false_path -hold -from [get_ports rst_n]

# axi_aresetn is asynchronous and reaches the configuration domain alike. Bound it to one cfg_clk period.
set_max_delay -ignore_clock_latency -from [get_ports axi_aresetn] [expr {2 * $clk_period}]

# The tester holds axi_aresetn steady through a shift, so its paths have no hold or removal check.
set_false_path -hold -from [get_ports axi_aresetn]
