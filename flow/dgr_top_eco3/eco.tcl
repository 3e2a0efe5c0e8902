source $::env(SCRIPTS_DIR)/load.tcl
load_design eco3_start.odb eco3_start.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/eco3.txt w]

proc note {text} {
  puts "eco3: $text"
  puts $::report $text
}

proc layout_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_net {name} {
  set net [$::block findNet [layout_name $name]]
  if {$net eq "NULL"} { error "eco3: no net $name in the layout" }
  return $net
}

proc find_iterm {inst_name pin_name} {
  set inst [$::block findInst [layout_name $inst_name]]
  if {$inst eq "NULL"} { error "eco3: no cell $inst_name in the layout" }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} { error "eco3: no pin $pin_name on $inst_name" }
  return $iterm
}

# connection list
set connections {}
set tapped {}
set rerouted {}
set new_nets {}
set list_file [open $::env(ECO_CONNECTIONS)]
foreach line [split [read $list_file] "\n"] {
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line eq ""} continue
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    tap { lappend tapped [lindex $words 1] }
    reroute { lappend rerouted [lindex $words 1] }
    term - flag - or_term {}
    new { lappend new_nets [lindex $words 1] }
    connect { lappend connections [lrange $words 1 end] }
    default { error "eco3: unknown line in the connection list: $line" }
  }
}
close $list_file
note "connection list: [llength $connections] pins, [llength $tapped] tapped nets, [llength $new_nets] new nets"

# timing of the start, with the tapped nets' worst paths
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set_propagated_clock [all_clocks]
note [format "start: worst setup %.1f ps, worst hold %.1f ps" [worst_slack -max] [worst_slack -min]]
# a net that only scan paths cross has no timed path in this mode
proc worst_through {net kind} {
  set paths [find_timing_paths -through $net -path_delay $kind]
  if {[llength $paths] == 0} { return "untimed" }
  format "%.1f" [get_property [lindex $paths 0] slack]
}
proc through_slack {name} {
  set net [get_nets [layout_name $name]]
  return "[worst_through $net max] [worst_through $net min]"
}
set before {}
foreach name $tapped {
  dict set before $name [through_slack $name]
}

# Rewiring: the used spares and the nets whose pins change are freed of
# dont_touch for the edit and marked again after it, so that no later step
# sizes or buffers them.
set used {}
set edited_nets {}
foreach name $new_nets {
  if {[$block findNet [layout_name $name]] ne "NULL"} { error "eco3: net $name is in the layout already" }
  odb::dbNet_create $block [layout_name $name]
}
foreach connection $connections {
  lassign $connection inst_name pin_name net_name
  set iterm [find_iterm $inst_name $pin_name]
  set inst [$iterm getInst]
  set net [find_net $net_name]
  dict set used [$inst getName] $inst
  set old [$iterm getNet]
  foreach touched [list $old $net] {
    if {$touched ne "NULL"} {
      dict set edited_nets [$touched getName] $touched
      $touched setDoNotTouch 0
    }
  }
  $inst setDoNotTouch 0
  if {$old ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}
foreach inst [dict values $used] {
  if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
note "rewired: [dict size $used] cells, [dict size $edited_nets] nets"

# Only the listed nets are routed, on M2 to M5 (the hook). Every other net is held
# by dont_touch, since the router otherwise moves neighbours to make way.
# No incremental global route is opened: it would take the whole wire of
# each net whose pins change, where a tapped net must keep its wire and
# gain only the new branch.
set listed {}
foreach name [concat $new_nets $tapped $rerouted] { dict set listed [layout_name $name] 1 }
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $listed [$net getName]] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend held $net
}
note "held: [llength $held] nets"
source $::env(FASTROUTE_TCL)
set eco_route_nets [get_nets [dict keys $listed]]
source $::env(ECO_ROUTE_HOOK)
detailed_route -output_drc $::env(REPORTS_DIR)/eco3_route_drc.rpt -droute_end_iter 64 -verbose 1
foreach net $held { $net setDoNotTouch 0 }
foreach net [dict values $edited_nets] {
  if {[string match spare_g*_lo [$net getName]] || [string match spare_g*_hi [$net getName]]} { $net setDoNotTouch 1 }
}

# timing of the result
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
note [format "final: worst setup %.1f ps, worst hold %.1f ps" [worst_slack -max] [worst_slack -min]]
note "tapped nets, worst setup and hold through each (ps): start, final"
foreach name $tapped {
  note "  $name [dict get $before $name], [through_slack $name]"
}
foreach connection $connections {
  lassign $connection inst_name pin_name
  if {[string match spare_*ff* $inst_name] && $pin_name eq "D"} {
    set pin [get_pins [layout_name $inst_name]/D]
    note "  $inst_name/D setup [worst_through $pin max] ps, hold [worst_through $pin min] ps"
  }
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
close $report
