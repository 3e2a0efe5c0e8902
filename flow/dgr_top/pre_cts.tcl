# The tree builder would put the SRAMs on the tiles' macro tree, which is
# balanced for the tiles' own insertion delay and would clock the SRAMs about
# 150 ps early. Their clock pins are taken off the net here and hung on the
# register tree in flow/dgr_top/post_cts.tcl.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram_* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} { error "pre_cts: [$inst getName]/clk is unconnected" }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# The platform's wire values put 51 ohm/um on clock wires. The trunk runs on
# the upper layers, so the tree is sized with M5's values.
set_wire_rc -clock -layer M5
