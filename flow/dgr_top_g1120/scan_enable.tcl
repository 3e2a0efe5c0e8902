# The top has rows only in its strip, so a net from the strip to the tiles
# can be buffered only at its source. The scan enable's repair left one
# buffer driving the four tiles of a column, about 45 fF of wire, and
# sign-off read 355 ps of slew at the far tile against the 320 ps limit.
# Each buffer here drives the scan_en pins of two neighbouring tiles, as in
# release 1.0.
set block [ord::get_db_block]
set nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dgr_tile"} continue
  set pin [$inst findITerm scan_en]
  set net [$pin getNet]
  if {$net eq "NULL"} { error "scan_enable: [$inst getName]/scan_en is unconnected" }
  lassign [$pin getAvgXY] found x y
  dict lappend nets [$net getName] [list $x $y [$inst getName]/scan_en]
}

set added 0
dict for {net pins} $nets {
  if {[llength $pins] <= 2} continue
  set pins [lsort -real -index 0 [lsort -real -index 1 $pins]]
  for {set first 0} {$first < [llength $pins]} {incr first 2} {
    set group [lmap pin [lrange $pins $first [expr {$first + 1}]] { get_pins [lindex $pin 2] }]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_R -load_pins $group -buffer_name tile_scan_en -net_name tile_scan_en
    incr added
  }
}
puts "scan_enable: $added buffers, each for the scan_en pins of two tiles"
if {$added > 0} {
  detailed_placement
  check_placement
}
