source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_start.odb eco1_start.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/eco1.txt w]

proc note {text} {
  puts "eco1: $text"
  puts $::report $text
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# every net whose pins change is routed again
set touched {}
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

proc attach {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  touch $net
}

# start cells: locked while the new ones are placed, kept by the repairs
set start_cells [$block getInsts]
set start_count 0
foreach inst $start_cells {
  if {[[$inst getMaster] isFiller]} continue
  incr start_count
}
note "start: $start_count cells besides fill"
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set_propagated_clock [all_clocks]
note [format "start: worst setup %.1f ps, worst hold %.1f ps" [worst_slack -max] [worst_slack -min]]
remove_fillers

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# patch
set new_cells {}
set new_nets {}
set registers {}
set replaced {}
set patch [open $::env(ECO_PATCH)]
set lines [split [read $patch] "\n"]
close $patch

# names from a netlist are kept in the database with their brackets escaped
proc layout_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc patch_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    lappend ::new_nets $net
  }
  return $net
}

# A cone input in the layout: a port behind its input buffer, or the net on
# a register's or macro's output pin.
proc cone_input {kind args} {
  switch $kind {
    net { return [patch_net [lindex $args 0]] }
    port {
      set bterm [$::block findBTerm [lindex $args 0]]
      if {$bterm eq "NULL"} { error "eco1: no port [lindex $args 0]" }
      set net [$bterm getNet]
      set sinks [$net getITerms]
      if {[llength $sinks] == 1 && [[[lindex $sinks 0] getInst] getMaster] ne "NULL"} {
        set buffer [[lindex $sinks 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
          foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal]} { return [$iterm getNet] }
          }
        }
      }
      return $net
    }
    pin {
      lassign $args inst_name pin_name
      set inst [$::block findInst [layout_name $inst_name]]
      if {$inst eq "NULL"} { error "eco1: no cell $inst_name in the layout" }
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL"} { error "eco1: no pin $pin_name on $inst_name" }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [layout_name [string map {/ _} ${inst_name}_$pin_name]]]
        lappend ::new_nets $net
        $iterm connect $net
        touch $net
      }
      return $net
    }
  }
  error "eco1: unknown cone input $kind"
}

proc scan_twin {name} {
  if {![regexp {^DFFHQN(x\d+_.*)$} $name -> rest]} { error "eco1: $name has no scan twin" }
  set master [$::db findMaster SDFH$rest]
  if {$master eq "NULL"} { error "eco1: no master SDFH$rest" }
  return $master
}

foreach line $lines {
  if {$line eq ""} continue
  set words [split $line " "]
  switch [lindex $words 0] {
    register {
      lassign $words - name master
      if {[$block findInst [layout_name $name]] ne "NULL"} { error "eco1: $name is in the layout already" }
      set inst [odb::dbInst_create $block [scan_twin $master] [layout_name $name]]
      lappend new_cells $inst
      lappend registers $inst
    }
    cell {
      lassign $words - name master
      set library_cell [$db findMaster $master]
      if {$library_cell eq "NULL"} { error "eco1: no master $master" }
      lappend new_cells [odb::dbInst_create $block $library_cell $name]
    }
    drive {
      lassign $words - name pin net
      attach [[$block findInst $name] findITerm $pin] [patch_net $net]
    }
    connect {
      lassign $words - name pin
      attach [[$block findInst $name] findITerm $pin] [cone_input {*}[lrange $words 3 end]]
    }
    data {
      lassign $words - name pin
      set inst [$block findInst [layout_name $name]]
      if {$inst eq "NULL"} { error "eco1: no register $name" }
      set iterm [$inst findITerm $pin]
      set old [$iterm getNet]
      attach $iterm [cone_input {*}[lrange $words 3 end]]
      if {$old ne "NULL"} { lappend replaced [$old getName] }
    }
    default { error "eco1: unknown patch line: $line" }
  }
}
note "patch: [llength $registers] registers and [expr {[llength $new_cells] - [llength $registers]}] cone cells added, [llength $new_nets] nets"

# old cones: cells whose outputs no longer drive anything, back from the
# replaced data nets
set removed {}
set queue $replaced
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads > 0} continue
  touch $net
  if {$driver ne ""} {
    set master [$driver getMaster]
    if {[$master isBlock] || [string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} continue
    set outputs_used 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { incr outputs_used }
    }
    if {$outputs_used} continue
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        lappend queue [[$iterm getNet] getName]
      }
    }
    lappend removed "[$driver getName] [[$driver getMaster] getName]"
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}
note "old cones: [llength $removed] cells removed"
foreach line $removed { puts $report "  removed $line" }

set new_names {}
foreach inst $new_cells { dict set new_names [$inst getName] 1 }
set start_cells {}
set start_names {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    lappend start_cells $inst
    dict set start_names [$inst getName] 1
  }
}

# scan enable from the nearest flop of chain 8, clock from the nearest leaf
# of the tree; both after placement
foreach inst $start_cells {
  if {[[$inst getMaster] isFiller]} continue
  $inst setPlacementStatus LOCKED
}

# first places: the mean of the placed cells that a new cell reaches, then a
# few rounds over the new cells themselves
set places {}
foreach inst $new_cells { dict set places [$inst getName] {} }
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_cells {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
      if {[llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst} continue
        if {[dict exists $places [$cell getName]]} {
          set place [dict get $places [$cell getName]]
          if {$place eq ""} continue
        } else {
          set place [center $cell]
        }
        lassign $place x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2}]
        set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count} { dict set places [$inst getName] [list [expr {$xs / $count}] [expr {$ys / $count}]] }
  }
}
foreach inst $new_cells {
  set place [dict get $places [$inst getName]]
  if {$place eq ""} { error "eco1: [$inst getName] reaches no placed cell" }
  lassign $place x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
global_connect
detailed_placement
set moved 0
set farthest 0
foreach inst $new_cells {
  lassign [dict get $places [$inst getName]] x0 y0
  lassign [center $inst] x y
  set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
  set farthest [expr {max($farthest, $distance)}]
}
note [format "new cells legalized, at most %.1f um from their first places" $farthest]

# scan: the new flops, in order along x, follow the chain-8 flop nearest to
# their mean place
set clock_flops {}
set xs 0
set ys 0
foreach inst $registers {
  lassign [center $inst] x y
  set xs [expr {$xs + $x}]
  set ys [expr {$ys + $y}]
}
set mean_x [expr {$xs / [llength $registers]}]
set mean_y [expr {$ys / [llength $registers]}]
set registers [lsort -command {apply {{a b} {
  expr {[lindex [center $a] 0] - [lindex [center $b] 0]}
}}} $registers]

set clock_net [[$block findBTerm clk] getNet]
set nearest ""
set best 1e18
foreach inst $start_cells {
  if {[[$inst getMaster] isFiller] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match *_sync.* [$inst getName]] || [string match u_cfg_* [$inst getName]]} continue
  set si_net [[$inst findITerm SI] getNet]
  set clock [[$inst findITerm CLK] getNet]
  if {$si_net eq "NULL" || ![string match clknet_* [$clock getName]]} continue
  lassign [center $inst] x y
  set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
  if {$distance < $best} {
    set best $distance
    set nearest $inst
  }
}
if {$nearest eq ""} { error "eco1: no flop of chain 8 found" }

# the chain goes on from the nearest flop's output to the SI that it fed
set chain_net [[$nearest findITerm QN] getNet]
set next ""
foreach iterm [$chain_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} { set next $iterm }
}
if {$next eq ""} {
  foreach iterm [$chain_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} { set next $iterm }
  }
}
if {$next eq ""} { error "eco1: [$nearest getName] feeds no scan input" }
set enable [[$nearest findITerm SE] getNet]
set previous $chain_net
foreach inst $registers {
  attach [$inst findITerm SI] $previous
  attach [$inst findITerm SE] $enable
  set output [[$inst findITerm QN] getNet]
  set previous $output
}
attach $next $previous
note "scan: [llength $registers] flops after [$nearest getName] on chain 8, before [[$next getInst] getName]"

# Clock: the leaves of the tree that serve the top's flops near the new
# ones, latest arrival first. Counter to counter paths then see no skew,
# and out_ready, whose budget counts from the mean arrival, is captured
# late rather than early. Their arrivals are those of the start's wires.
set reach [expr {$::env(ECO_CLOCK_REACH) * $dbu}]
set leaves {}
set largest 0
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} continue
  set driver ""
  set sinks 0
  set top_flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else {
      incr sinks
      if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr top_flops }
    }
  }
  if {$driver eq "" || $top_flops == 0} continue
  set largest [expr {max($largest, $sinks)}]
  lassign [center [$driver getInst]] x y
  if {abs($x - $mean_x) + abs($y - $mean_y) > $reach} continue
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  lappend leaves [list $net [get_property $pin arrival_max_rise] $sinks]
}
set leaves [lsort -real -decreasing -index 1 $leaves]
set limit [expr {$largest + [llength $registers]}]
foreach inst $registers {
  set chosen ""
  foreach leaf $leaves {
    lassign $leaf net arrival sinks
    if {[llength [$net getITerms]] - 1 < $limit} {
      set chosen $net
      break
    }
  }
  if {$chosen eq ""} { error "eco1: no clock leaf for [$inst getName]" }
  attach [$inst findITerm CLK] $chosen
}
foreach leaf $leaves {
  lassign $leaf net arrival sinks
  set now [expr {[llength [$net getITerms]] - 1}]
  if {$now > $sinks} { note [format "clock: %d new flops on %s, %.1f ps at the slow corner, %d sinks" [expr {$now - $sinks}] [$net getName] $arrival $now] }
}

# first route of the touched nets
global_connect
proc route_touched {} {
  foreach name [dict keys $::touched] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -droute_end_iter 64 -verbose 1
}
foreach inst $start_cells {
  if {[[$inst getMaster] isFiller]} continue
  $inst setPlacementStatus PLACED
}
route_touched
note "first route: [dict size $touched] nets touched by the patch"

# Repair on the routed wires, of the new cells and nets alone: the start
# cells and nets are untouchable until it ends. The flow's constraints leave
# scan_en free, so one session times the functional and the shift paths,
# with the port budgets on their reference registers.
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set setup [worst_slack -max]
set hold [worst_slack -min]
note [format "routed: worst setup %.1f ps, worst hold %.1f ps" $setup $hold]
if {$setup < $::env(SETUP_SLACK_MARGIN) || $hold < $::env(HOLD_SLACK_MARGIN)} {
  global_route -start_incremental
  foreach inst $start_cells {
    if {[[$inst getMaster] isFiller]} continue
    $inst setPlacementStatus LOCKED
  }
  foreach inst [$block getInsts] { $inst setDoNotTouch 1 }
  foreach net [$block getNets] { $net setDoNotTouch 1 }
  foreach inst $new_cells { $inst setDoNotTouch 0 }
  foreach net $new_nets { $net setDoNotTouch 0 }
  set masters {}
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_cell_moves
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_cell_moves
  detailed_placement
  foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
  foreach net [$block getNets] { $net setDoNotTouch 0 }
  foreach inst $start_cells {
    if {[[$inst getMaster] isFiller]} continue
    $inst setPlacementStatus PLACED
  }
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL"} { touch [$iterm getNet] }
    }
  }
  global_connect
  route_touched
  note "repair: [dict size $touched] nets of added or resized cells routed again"
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  note [format "repaired: worst setup %.1f ps, worst hold %.1f ps" [worst_slack -max] [worst_slack -min]]
}

set added 0
set listing [open $::env(REPORTS_DIR)/eco1_cells.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  incr added
  if {![dict exists $start_names [$inst getName]]} { puts $listing [$inst getName] }
}
close $listing
note "cells besides fill: $start_count before, $added after"
# every net must be whole: the extraction refuses opens and shorts
extract_parasitics -ext_model_file $::env(RCX_RULES)
set antennas [check_antennas]
note "antenna violations after routing: $antennas"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
close $report
write_db $::env(RESULTS_DIR)/6_1_fill.odb
