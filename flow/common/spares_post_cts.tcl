# Once the tree is built the spare flops are marked untouchable too, and
# every spare is made FIRM, so that the repairs after the tree neither
# size nor move them and legalize other cells around them.
set spare_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_g* [$inst getName]]} continue
  $inst setDoNotTouch 1
  $inst setPlacementStatus FIRM
  incr spare_count
}
if {$spare_count == 0} { error "spares_post_cts: no spare cells" }
puts "spares_post_cts: $spare_count spare cells untouchable and firm"
source $::env(SPARE_POST_CTS_TCL)
