# Each SRAM's clock pin gets a buffer of its own, a copy of the leaf buffer
# of the nearest top register whose clock comes through buffers alone, fed
# from that leaf buffer's input. The SRAM then sees that register's arrival
# and never a gated clock. Hung on the leaf itself, an SRAM pin and its wire
# pushed the leaf's slew to 62 ps at the typical corner, over the 60 ps limit.
set block [ord::get_db_block]

proc ungated_leaf {net} {
  set seen 0
  while {$net ne "NULL" && [incr seen] < 64} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} { return 0 }
    set net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
  if {[ungated_leaf $net]} {
    set box [$inst getBBox]
    dict set leaves [$net getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {![dict size $leaves]} { error "post_cts: no ungated leaf net of the register tree" }

foreach entry $::sram_clock_pins {
  lassign $entry name source
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  dict for {leaf place} $leaves {
    lassign $place leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set leaf_driver ""
  foreach iterm [[$block findNet $best] getITerms] {
    if {[$iterm isOutputSignal]} { set leaf_driver [$iterm getInst] }
  }
  set parent ""
  foreach iterm [$leaf_driver getITerms] {
    if {[$iterm isInputSignal]} { set parent [$iterm getNet] }
  }
  set master [$leaf_driver getMaster]
  set buffer_name [string map {. _ / _} $name]_clkbuf
  set buffer [odb::dbInst_create $block $master $buffer_name]
  lassign [dict get $leaves $best] leaf_x leaf_y
  $buffer setLocation $leaf_x $leaf_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${buffer_name}_net]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $parent }
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  $pin connect $net
  puts [format "post_cts: %s/clk on %s (%s), beside %s, %.1f um away" $name $buffer_name [$master getName] \
    [$leaf_driver getName] [expr {$best_distance / 1000.0}]]
}
global_connect

source [file join [file dirname [info script]] .. common post_cts.tcl]
