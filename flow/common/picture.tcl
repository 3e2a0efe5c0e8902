foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 560}]
set options [list -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false}]
# A picture to be marked shows exactly the die, so that scripts/mark_picture.py
# can map the DEF's coordinates onto its pixels.
if {[info exists ::env(PICTURE_DIE)]} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  lappend options -area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
    [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
}
save_image {*}$options $::env(PICTURE_PNG)
