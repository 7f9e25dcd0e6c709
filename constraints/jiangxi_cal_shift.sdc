# jiangxi_cal scan shift mode, in ps and fF

# both clock pins at the 100 MHz shift rate
create_clock -name clk_cal -period 10000 [get_ports clk_cal]
set_clock_uncertainty -setup 25 [get_clocks clk_cal]
set_clock_uncertainty -hold 8 [get_clocks clk_cal]

create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 100 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Every scan flop takes its scan input, and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports est_*]
set_max_fanout 24 [current_design]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs ship a typical view only, so they get twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x64 */fakeram7_128x64}]

source /opt/signoff/sdc.tcl

# scan ports
# chain 7 opens with the clk_cfg registers
set scan_clock [at_mean_arrival clk_cal]
set_input_delay {*}$scan_clock -max 2000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$scan_clock -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_cfg_clock [at_mean_arrival clk_cfg]
set_input_delay {*}$scan_cfg_clock -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$scan_cfg_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$scan_clock -max 2000 [get_ports scan_out*]
set_output_delay {*}$scan_clock -min 0 [get_ports scan_out*]

# functional ports, at their functional budgets
set fft_clock [at_mean_arrival clk_cal]
set_input_delay {*}$fft_clock -max 325 [get_ports fft_*]
set_input_delay {*}$fft_clock -min 0 [get_ports fft_*]
set est_clock [at_mean_arrival clk_cal]
set_output_delay {*}$est_clock -max 410 [get_ports est_*]
set_output_delay {*}$est_clock -min 0 [get_ports est_*]
set cfg_clock [at_mean_arrival clk_cfg]
set_input_delay {*}$cfg_clock -max 2250 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$cfg_clock -min 0 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$cfg_clock -max 2250 [get_ports {cfg_ack cfg_rdata* cfg_error}]
set_output_delay {*}$cfg_clock -min 0 [get_ports {cfg_ack cfg_rdata* cfg_error}]

# clock change in a chain
# The chain that holds the clk_cfg registers passes a lockup latch into the clk_cal
# registers, and the register port's synchronizers cross as in the functional mode.
# Shift data only needs a bound on the wire and cell delay, so clock latency is
# ignored and hold is not checked between the clocks.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_cal]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_cal] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_cal]
set_false_path -hold -from [get_clocks clk_cal] -to [get_clocks clk_cfg]

# asynchronous resets, bounded into their synchronizers' first stage
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_cal_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_cal_n rst_cfg_n}]
