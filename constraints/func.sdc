# Every figure below is in ps and fF. Stop if a Liberty file in other units was read first.
if {abs([sta::unit_scale time] - 1e-12) > 1e-15 || abs([sta::unit_scale capacitance] - 1e-15) > 1e-18} {
    error "func.sdc expects ps and fF, the units of the ASAP7 cell libraries"
}

# CORE CLOCK
set clk_period 1176.5
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# CONFIGURATION CLOCK
# The divider flop copies clk_phase two cycles late, so cfg_clk rises on the clk edges on which the
# SoC's AXI master clock rises. The clock is defined on the buffer after the flop, because a generated
# clock on the flop's own output stops the clock tree builder.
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
# Functional mode bypasses no reset synchronizer.
set_case_analysis 0 [get_ports scan_mode]

# Functional mode holds the scan flops on their data inputs. The kit's scan flops keep their scan-input
# checks under this case, so the flow still repairs hold on the shift paths with this file.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at our registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_cfg [at_mean_arrival cfg_clk]

# CLOCK PHASE, SOUTHWEST CORNER
set_input_delay {*}$outside -max 420 [get_ports clk_phase]
set_input_delay {*}$outside -min 0 [get_ports clk_phase]

# EQUALIZER, WEST
set equalizer_inputs [get_ports {eq_valid eq_data[*] eq_last}]
set_input_delay {*}$outside -max 420 $equalizer_inputs
set_input_delay {*}$outside -min 0 $equalizer_inputs
set_output_delay {*}$outside -max 420 [get_ports eq_ready]
set_output_delay {*}$outside -min 0 [get_ports eq_ready]

# LDPC A PRIORI, EAST
set apriori_inputs [get_ports {ldpc_apr_valid ldpc_apr_data[*] ldpc_apr_slot ldpc_apr_last}]
set_input_delay {*}$outside -max 600 $apriori_inputs
set_input_delay {*}$outside -min 0 $apriori_inputs
set_output_delay {*}$outside -max 600 [get_ports ldpc_apr_ready]
set_output_delay {*}$outside -min 0 [get_ports ldpc_apr_ready]

# LDPC EXTRINSIC, EAST
set extrinsic_outputs [get_ports {ldpc_ext_valid ldpc_ext_data[*] ldpc_ext_slot ldpc_ext_last ldpc_ext_final}]
set_input_delay {*}$outside -max 600 [get_ports ldpc_ext_ready]
set_input_delay {*}$outside -min 0 [get_ports ldpc_ext_ready]
set_output_delay {*}$outside -max 600 $extrinsic_outputs
set_output_delay {*}$outside -min 0 $extrinsic_outputs

# AXI4-LITE, SOUTH
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$outside_cfg -max 1100 $axi_inputs
set_input_delay {*}$outside_cfg -min 0 $axi_inputs
set_output_delay {*}$outside_cfg -max 1100 $axi_outputs
set_output_delay {*}$outside_cfg -min 0 $axi_outputs

# SCAN
# Chains 0 to 6 hold clk registers. Chain 7 holds the configuration registers and shifts on cfg_clk,
# so its ports count from cfg_clk with a budget of 0.4 of its period.
set scan_budget [expr {0.4 * $clk_period}]
set scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
set scan_cfg_budget [expr {0.4 * 2 * $clk_period}]
set_input_delay {*}$outside_cfg -max $scan_cfg_budget [get_ports {scan_in[7]}]
set_input_delay {*}$outside_cfg -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside_cfg -max $scan_cfg_budget [get_ports {scan_out[7]}]
set_output_delay {*}$outside_cfg -min 0 [get_ports {scan_out[7]}]

# RESETS
# rst_n is asynchronous. In this mode it reaches only the set and clear pins of its synchronizer. The
# second stage then closes the stream handshakes at once and feeds the two flops of the clocked reset,
# so no synchronous reset or clock-gate enable sees it between clock edges. Bound it to one clk period.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period

# The release of rst_n is retimed by the two-flop synchronizer, so it has no hold or removal check.
set_false_path -hold -from [get_ports rst_n]

# axi_aresetn is asynchronous and reaches the configuration domain's synchronizer alike. Bound it to
# one cfg_clk period at those pins.
set_max_delay -ignore_clock_latency -from [get_ports axi_aresetn] [expr {2 * $clk_period}]

# The release of axi_aresetn is retimed by the two-flop synchronizer, so it has no hold or removal check.
set_false_path -hold -from [get_ports axi_aresetn]
