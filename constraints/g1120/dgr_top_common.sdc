# units: ps, fF

set clk_period 893
set cfg_period 5000

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

# subgrid link
set in_inputs [get_ports {in_valid in_kind[*] in_data[*]}]
set_input_delay {*}$clk_outside -max 380 $in_inputs
set_input_delay {*}$clk_outside -min 0 $in_inputs
set_output_delay {*}$clk_outside -max 380 [get_ports in_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports in_ready]

# visibility link
set_input_delay {*}$clk_outside -max 470 [get_ports out_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports out_ready]
set out_outputs [get_ports {out_valid out_data[*]}]
set_output_delay {*}$clk_outside -max 470 $out_outputs
set_output_delay {*}$clk_outside -min 0 $out_outputs

# register port
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_rst_n}]
set_input_delay {*}$cfg_outside -max 2250 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] cfg_error}]
set_output_delay {*}$cfg_outside -max 2250 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# scan ports; chain 9 is the cfg_clk chain
set scan_clk_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] $scan_clk_inputs
set_input_delay {*}$clk_outside -min 0 $scan_clk_inputs
set_output_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] $scan_clk_outputs
set_output_delay {*}$clk_outside -min 0 $scan_clk_outputs
set_input_delay {*}$cfg_outside -max [expr {0.4 * $cfg_period}] [get_ports {scan_in[9]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$cfg_outside -max [expr {0.4 * $cfg_period}] [get_ports {scan_out[9]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[9]}]

# resets
# rst_n gets a delay at the clock edge only so that it counts as driven from outside; the bound below times it
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
# rst_n is asserted asynchronously and released through a reset synchronizer, so it keeps only a bound of one clk period
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# cfg_rst_n is asserted asynchronously and released through its own reset synchronizer, so it keeps only a bound of one cfg_clk period
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports cfg_rst_n]

# clk and cfg_clk crossings
# register requests cross by a four-phase handshake with two-flop synchronizers and held data. One clk period bounds the request and data, so the data settles before the synchronized request is seen.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# the synchronizers and held data make hold between the clocks meaningless
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# acknowledge and read data return through a two-flop synchronizer with the data held, bounded by one clk period
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# the acknowledge synchronizer and held read data make hold from clk to cfg_clk meaningless
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
