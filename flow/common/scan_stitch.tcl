set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
foreach mterm [$buffer_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  if {[$mterm getIoType] eq "INPUT"} { set buffer_in [$mterm getName] } else { set buffer_out [$mterm getName] }
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc scan_is_buffer {inst} {
  get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] is_buffer
}

proc scan_buffer_pin {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { return $iterm }
  }
}

proc scan_new_buffer {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc scan_pin_center {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# net that the first SI of a chain reads: behind the port's input buffer
proc scan_input_net {block master in out bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [scan_is_buffer [$iterm getInst]]} {
      return [[scan_buffer_pin [$iterm getInst] 1] getNet]
    }
  }
  if {[llength [$net getITerms]]} { error "scan_stitch: [$bterm getName] already drives logic" }
  lassign [scan_pin_center $bterm] x y
  set name [string map {[ _ ] _} [$bterm getName]]
  set buffer [scan_new_buffer $block $master ${name}_buffer $x $y]
  set inner [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm $in] connect $net
  [$buffer findITerm $out] connect $inner
  return $inner
}

# put the last flop's output on the port, through the port's buffer
proc scan_output {block master in out bterm last} {
  set net [$bterm getNet]
  set driver [scan_driver $net]
  set buffer ""
  while {$driver ne "" && [scan_is_buffer [$driver getInst]]} {
    set buffer [scan_buffer_pin [$driver getInst] 0]
    set driver [scan_driver [$buffer getNet]]
  }
  if {$driver ne "" && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    error "scan_stitch: [$bterm getName] is driven by [[$driver getInst] getName], not by a tie"
  }
  if {$buffer eq ""} {
    if {$driver ne ""} { $driver disconnect }
    lassign [scan_pin_center $bterm] x y
    set name [string map {[ _ ] _} [$bterm getName]]
    set buffer [[scan_new_buffer $block $master ${name}_buffer $x $y] findITerm $in]
    [[$buffer getInst] findITerm $out] connect $net
  } else {
    set tied [$buffer getNet]
    $buffer disconnect
    if {$driver ne "" && [llength [$tied getITerms]] == 1} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $tied
    }
  }
  $buffer connect $last
}

# chains by clock, from triples of clock, scan input and scan output
set chains {}
foreach {clock input output} $::env(SCAN_CHAINS) { dict lappend chains $clock [list $input $output] }

# The serpentine covers the rows, not the core: at the top the rows fill
# only the logic strip, and a chain laid over the whole core ended 370 um
# from its output pin.
set rows_box [[lindex [$block getRows] 0] getBBox]
set area [list [$rows_box xMin] [$rows_box yMin] [$rows_box xMax] [$rows_box yMax]]
foreach row [$block getRows] {
  set box [$row getBBox]
  set area [list [expr {min([lindex $area 0], [$box xMin])}] [expr {min([lindex $area 1], [$box yMin])}] \
    [expr {max([lindex $area 2], [$box xMax])}] [expr {max([lindex $area 3], [$box yMax])}]]
}
lassign $area area_x0 area_y0 area_x1 area_y1
set width [expr {$area_x1 - $area_x0}]
set height [expr {$area_y1 - $area_y0}]
foreach clock [dict keys $chains] {
  set ports [dict get $chains $clock]
  set count [llength $ports]
  set strips [expr {2 * $count * max(1, round($width / (15.0 * $dbu * $count)))}]
  set strip_width [expr {double($width) / $strips}]

  set first [$block findBTerm [lindex $ports 0 0]]
  lassign [scan_pin_center $first] pin_x pin_y
  set from_east [expr {$pin_x > ($area_x0 + $area_x1) / 2}]
  set from_north [expr {$pin_y > ($area_y0 + $area_y1) / 2}]

  # The flops of a clock are shared evenly among its chains in the order of
  # a serpentine over vertical strips. It starts at the strip nearest the
  # first scan input and gives each chain an even number of strips, so each
  # chain ends on the edge where it began.
  # The timer counts macros with setup checks (SRAMs, tiles) among the
  # registers. They and the reset synchronizers' flops stay off the chains.
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [$block findInst [get_full_name $cell]]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match DFFASRHQN* [$master getName]]} continue
    if {![string match SDF* [$master getName]]} { error "scan_stitch: [$inst getName] is no scan flop" }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - $area_x0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - $area_y0}]
    if {$from_east} { set x [expr {$width - $x}] }
    if {$from_north} { set y [expr {$height - $y}] }
    set strip [expr {min($strips - 1, int($x / $strip_width))}]
    if {$strip % 2} { set y [expr {$height - $y}] }
    lappend flops [list $strip $y [$inst getName]]
  }
  set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
  set total [llength $flops]
  if {$total < $count} { error "scan_stitch: $total flops of $clock for $count chains" }

  set start 0
  set index 0
  foreach port $ports {
    set end [expr {($total * [incr index]) / $count}]
    lassign $port input output
    set previous [scan_input_net $block $buffer_master $buffer_in $buffer_out [$block findBTerm $input]]
    foreach flop [lrange $flops $start $end-1] {
      set inst [$block findInst [lindex $flop 2]]
      [$inst findITerm SI] connect $previous
      set output_pin [$inst findITerm QN]
      if {[$output_pin getNet] eq "NULL"} { $output_pin connect [odb::dbNet_create $block [lindex $flop 2]_scan] }
      set previous [$output_pin getNet]
    }
    scan_output $block $buffer_master $buffer_in $buffer_out [$block findBTerm $output] $previous
    puts "scan_stitch: $input -> $output, [expr {$end - $start}] flops of $clock"
    set start $end
  }
}

global_connect
