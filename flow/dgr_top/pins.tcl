set floorplan [exec $::env(PYTHON_EXE) $::env(TOP_FLOORPLAN) tcl \
  --tile-lef $::env(TILE_LEF) --platform-dir $::env(PLATFORM_DIR)]
lassign [dict get $floorplan strip] strip_west strip_east
set block [ord::get_db_block]

proc ports_like {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
    if {![llength $found]} { error "pins: no port matches $pattern" }
    lappend names {*}$found
  }
  return $names
}

# input link on the north edge; register port, clocks, resets, scan and
# output link on the south edge, west to east, so that the output link lands
# beside the output buffer and the clock near the middle of the strip
set north [ports_like {in_valid in_ready in_kind* in_data*}]
set south_groups [list \
  [ports_like {cfg_clk cfg_rst_n cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata* cfg_error}] \
  [ports_like {scan_en scan_mode scan_in* scan_out* rst_n clk}] \
  [ports_like {out_valid out_ready out_data*}]]

set placed [concat $north {*}$south_groups]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  if {[$bterm getName] ni $placed} { error "pins: port [$bterm getName] has no edge" }
}

set_io_pin_constraint -pin_names $north -region top:$strip_west-$strip_east
set_io_pin_constraint -group -order -pin_names [ports_like {in_data*}]

# south edge shared by pin count
set total [llength [concat {*}$south_groups]]
set width [expr {$strip_east - $strip_west}]
set start $strip_west
foreach group $south_groups {
  set end [expr {$start + $width * [llength $group] / $total}]
  set_io_pin_constraint -pin_names $group -region bottom:[format %.3f $start]-[format %.3f $end]
  set start $end
}
set_io_pin_constraint -group -order -pin_names [ports_like {out_data*}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
