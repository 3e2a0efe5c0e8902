# Timing of the fixes that the specification maps onto one spare group:
# the group's cells between scan flops, 4 fF of local wire on every net
# and ideal clocks at 893 ps with the sign-off's uncertainty and derate, at
# the corner in SPARE_FIXES_CORNER (SS, FF)
set lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(SPARE_FIXES_CORNER)
# the platform's files of each group
foreach file [list AO_RVT_${corner}_nldm_211120.lib.gz INVBUF_RVT_${corner}_nldm_220122.lib.gz \
    OA_RVT_${corner}_nldm_211120.lib.gz SIMPLE_RVT_${corner}_nldm_211120.lib.gz SEQ_RVT_${corner}_nldm_220123.lib] {
  read_liberty $lib/asap7sc7p5t_$file
}
read_verilog [file join [file dirname [info script]] spare_fixes.v]
link_design spare_fixes
create_clock -name clk -period 893 [get_ports clk]
set_input_delay 0 -clock clk [get_ports {a b c d si rst_n}]
# the sign-off's uncertainty and 5% of OCV
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_input_transition 20 [all_inputs]
set_case_analysis 0 [get_ports se]
foreach net [get_nets *] { set_load 4 $net }

puts [format "%-22s %-8s %9s %9s %9s %9s" fix endpoint arrival setup min_arr hold]
foreach {fix endpoint} {decode e1/D masked_enable e2/D select e3/D status_set x4_ff/D status_read e4/D long_wire e5/D} {
  set max [lindex [find_timing_paths -to $endpoint -path_delay max] 0]
  set min [lindex [find_timing_paths -to $endpoint -path_delay min] 0]
  if {$max eq "" || $min eq ""} { error "spare_fixes: no path to $endpoint" }
  puts [format "%-22s %-8s %9.1f %+9.1f %9.1f %+9.1f" $fix $endpoint \
    [get_property $max arrival] [get_property $max slack] [get_property $min arrival] [get_property $min slack]]
}
