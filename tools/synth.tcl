# Run as: gatesyn tools/synth.tcl, with the settings in the environment
# (tools/synth.mk sets them).

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)

read_liberty -dont_use $env(SYNTH_DONT_USE) {*}$env(SYNTH_LIBS)
set_thread_count $env(SYNTH_THREADS)

set defines {}
foreach define $env(SYNTH_DEFINES) { lappend defines -define $define }
read_rtl -top $top {*}$defines {*}$env(SYNTH_FILES)

# Registers keep their names, polarity and equal copies, so the netlist pairs
# register by register with the RTL in the equivalence and sign-off checks.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/stages

report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
