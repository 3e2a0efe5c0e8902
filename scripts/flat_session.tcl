# Flat session of the top: every tile instance is linked from the tile's
# routed netlist and annotated with the tile's own parasitics. One corner a
# session, since a generated view or latency would otherwise mix corners.
foreach name {FLAT_CORNER FLAT_LIBS FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "flat session: $name is not set" }
}
foreach path [concat $::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) \
    $::env(FLAT_TILE_NETLIST) $::env(FLAT_TILE_SPEF) $::env(FLAT_SDC)] {
  if {![file readable $path]} { error "flat session: cannot read $path" }
}
set flat_corner $::env(FLAT_CORNER)

foreach library $::env(FLAT_LIBS) { read_liberty $library }
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design dgr_top

# parasitics before the constraints, so that the port budgets count from
# the mean arrival with the wires in place
read_spef $::env(FLAT_TOP_SPEF)
set flat_tiles [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == dgr_tile"] { get_full_name $cell }]]
if {[llength $flat_tiles] != 16} { error "flat session: found [llength $flat_tiles] tile instances, not 16" }
foreach tile $flat_tiles { read_spef -path $tile $::env(FLAT_TILE_SPEF) }

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
