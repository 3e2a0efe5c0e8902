# The timer counts the SRAMs and tiles among the registers, since their
# models have setup checks, and the reset synchronizers' flops have no scan
# input. While the common stitch runs, the register query returns scan flops
# only.
rename ::all_registers ::all_registers_with_macros
proc ::all_registers {args} {
  set cells {}
  foreach cell [::all_registers_with_macros {*}$args] {
    if {[string match SDF* [get_property $cell ref_name]]} { lappend cells $cell }
  }
  return $cells
}

# The common stitch lays its serpentine over the core, which spans the whole
# block, while the top's flops lie only in the logic strip. Over the full
# core, chain 8 ended 370 um from its output pin, so the core is narrowed to
# the rows while the stitch runs.
set block [ord::get_db_block]
set core [$block getCoreArea]
set full_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set rows_box [[lindex [$block getRows] 0] getBBox]
set rows_extent [list [$rows_box xMin] [$rows_box yMin] [$rows_box xMax] [$rows_box yMax]]
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows_extent [list [expr {min([lindex $rows_extent 0], [$box xMin])}] [expr {min([lindex $rows_extent 1], [$box yMin])}] \
    [expr {max([lindex $rows_extent 2], [$box xMax])}] [expr {max([lindex $rows_extent 3], [$box yMax])}]]
}
$block setCoreArea [odb::new_Rect {*}$rows_extent]

try {
  source [file join [file dirname [info script]] .. common scan_stitch.tcl]
} finally {
  $block setCoreArea [odb::new_Rect {*}$full_core]
  rename ::all_registers {}
  rename ::all_registers_with_macros ::all_registers
}
