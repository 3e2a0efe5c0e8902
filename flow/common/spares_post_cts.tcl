# After the tree: each spare flop's scan enable moves to the net of the
# nearest scan flop of the design, a leaf of the enable's buffer tree.
# The placement repair had hung the spares of ten top groups on one net
# down the strip, which broke the slew limit at sign-off (355 ps against
# 320 ps at the slow corner). Then every spare is marked untouchable and
# FIRM, so that the repairs after the tree neither size nor move them and
# legalize other cells around them.
set block [ord::get_db_block]
set leaves {}
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_g* $name]} {
    lappend spares $inst
    continue
  }
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL"} continue
  set box [$inst getBBox]
  lappend leaves [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $net]
}
if {![llength $spares]} { error "spares_post_cts: no spare cells" }
if {![llength $leaves]} { error "spares_post_cts: no scan flop with a scan enable" }

set moved 0
foreach inst $spares {
  set enable [$inst findITerm SE]
  if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf lx ly net
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best ne [$enable getNet]} {
      $enable disconnect
      $enable connect $best
      incr moved
    }
  }
  $inst setDoNotTouch 1
  $inst setPlacementStatus FIRM
}
puts "spares_post_cts: [llength $spares] spare cells untouchable and firm, $moved scan enables moved to a near leaf"
source $::env(SPARE_POST_CTS_TCL)
