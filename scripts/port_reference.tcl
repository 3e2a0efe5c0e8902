# Sign-off times the top with the tiles and SRAMs as macros, so its port
# budgets count from the register nearest the mean arrival of the top's own
# registers. This session does the same and writes that register and its
# arrival for the flat session.
foreach name {FLAT_LEFS FLAT_LIBS FLAT_TILE_LIB FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SDC FLAT_PORT_REFERENCE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "port reference: $name is not set" }
}
foreach path [concat $::env(FLAT_LEFS) $::env(FLAT_LIBS) $::env(FLAT_TILE_LIB) $::env(FLAT_TOP_NETLIST) \
    $::env(FLAT_TOP_SPEF) $::env(FLAT_SDC)] {
  if {![file readable $path]} { error "port reference: cannot read $path" }
}
file delete $::env(FLAT_PORT_REFERENCE)

foreach lef $::env(FLAT_LEFS) { read_lef $lef }
foreach library [concat $::env(FLAT_LIBS) $::env(FLAT_TILE_LIB)] { read_liberty $library }
read_verilog $::env(FLAT_TOP_NETLIST)
link_design dgr_top

set macros [get_cells -hierarchical -filter "ref_name == dgr_tile"]
if {[llength $macros] != 16} { error "port reference: found [llength $macros] tile macros, not 16" }
read_spef $::env(FLAT_TOP_SPEF)

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# one line a clock: name, reference pin, early and late rise arrival, mean
set references {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  if {[lindex $words 2] ne "-reference_pin"} { error "port reference: no reference register for $name ($words)" }
  set pin [lindex $words 3]
  lappend references [list $name [get_full_name $pin] [get_property $pin arrival_min_rise] \
    [get_property $pin arrival_max_rise] [mean_clock_arrival $name]]
}
set stream [open $::env(FLAT_PORT_REFERENCE) w]
puts $stream [join $references \n]
close $stream
puts [join $references \n]
