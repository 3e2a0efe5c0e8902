source /opt/signoff/sdc.tcl

# Scan shift: every flop shifts on clk at 100 MHz, and the clock gates are
# held open by their test enable.
set_case_analysis 1 [get_ports scan_en]

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# boundary drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# the functional constraints' load, for the same long wires at the top
set_load 50 [all_outputs]

# every port, 40% of the period outside
set outside [at_mean_arrival clk]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs

# the tile bus keeps the row register's 20 ps of the functional constraints
set_input_delay {*}$outside -min 20 [get_ports {bc_* rst_n}]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
