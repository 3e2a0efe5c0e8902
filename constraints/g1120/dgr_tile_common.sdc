source /opt/signoff/sdc.tcl

# compute clock
create_clock -name clk -period 893 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# boundary drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# The top has no rows outside its strip, so an outer tile's output drives
# its whole wire to the spine unbuffered. Routed, such wires reach 230 um
# where the crossing of the SRAM column sends them round through channel
# B, about 25 fF, and 10 fF let four of them break the slew limit at the
# top. The outputs are sized for 50 fF.
set_load 50 [all_outputs]

set outside [at_mean_arrival clk]

# Tile bus budgets. A row register in the spine drives bc_* and rst_n, and
# res_data goes from the tile's result register to a collector register in
# the spine, so both ends of every wire are clocked by clk. The longest wire
# runs about 150 um from the spine to an outer tile and up to 80 um more
# along the row to the pin band. At the slow corner a repeated M4 or M6 wire
# costs about 1.5 ps/um, so the spine side needs 65 ps of clock-to-output or
# setup and 345 ps of wire, 410 ps in all and 430 ps with the 5% derate. It
# is given 470 ps, as in release 1.0, which leaves the tile
# 893 - 28 - 470 = 395 ps for its port buffer and register. Its longest
# port path, rst_n to the drain's sequence registers, takes about 230 ps.
set_input_delay {*}$outside -max 470 [get_ports {bc_* rst_n}]

# Hold at the tile inputs. Both registers hang on the one balanced clock, so
# the earliest arrival is the row register's own clock-to-output. The
# fastest flop of the kit (SLVT DFFHQNx1 or SDFHx1) takes 22 ps at the fast
# corner with a 5 ps clock slew and its smallest load, 21 ps with the 5%
# early derate. The shortest wire, from the strip across an SRAM and its
# halo to an inner tile, is about 19 um of M4 and adds under 1 ps, which is
# left out. That gives 20 ps.
set bus_hold 20
set_input_delay {*}$outside -min $bus_hold [get_ports {bc_* rst_n}]
set_output_delay {*}$outside -max 470 [get_ports res_data*]
set_output_delay {*}$outside -min 0 [get_ports res_data*]

# scan ports, 40% of the period outside
set_input_delay {*}$outside -max 357.2 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 357.2 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
