# units: ps, fF

set shift_period 10000

# clocks, both at the tester's shift rate
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode holds scan_en high, so every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# and the reset ports drive the resets past their synchronizers
set_case_analysis 1 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM models are typical only, so their delays take 10% both ways and their setup checks 10% more
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -cell_check -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]
set port_delay [expr {0.4 * $shift_period}]

# ports of the compute domain and chains 0 to 8
set clk_inputs [get_ports {rst_n in_valid in_kind[*] in_data[*] out_ready scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set clk_outputs [get_ports {in_ready out_valid out_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$clk_outside -max $port_delay $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max $port_delay $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# ports of the register port and chain 9
set cfg_inputs [get_ports {cfg_rst_n cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[9]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] cfg_error scan_out[9]}]
set_input_delay {*}$cfg_outside -max $port_delay $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max $port_delay $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# resets
# In scan mode each reset port bypasses its synchronizer, whose flops then
# feed nothing that is used, so removal at their asynchronous pins has no
# meaning while the tester drives the resets.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}] -to [get_cells {u_reset_sync.u_first u_reset_sync.u_second u_cfg_reset_sync.u_first u_cfg_reset_sync.u_second}]

# clk and cfg_clk crossings
# register requests cross by a four-phase handshake with two-flop synchronizers and held data. The tester runs the clocks apart, so the crossing keeps a bound of one shift period.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# the synchronizers and held data make hold between the clocks meaningless
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# acknowledge and read data return through a two-flop synchronizer with the data held, bounded by one shift period
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# the acknowledge synchronizer and held read data make hold from clk to cfg_clk meaningless
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
