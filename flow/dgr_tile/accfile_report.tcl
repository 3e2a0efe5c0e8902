source [file join [file dirname [info script]] .. common timing_session.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set prefix $::env(ACCFILE_PREFIX)

# registers and clock gates of the file, by name
set members {}
set entries {}
set read_value {}
set drain_value {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![string match ${prefix}.* $name]} continue
  lappend members $inst
  if {[regexp "^[string map {. \\.} $prefix]\\.file_entry\\\[(\\d+)\\\]\\.(value|gate)" $name -> entry kind]} {
    lappend entries [list $entry $kind $inst]
  } elseif {[regexp "^[string map {. \\.} $prefix]\\.read_value\\\[(\\d+)\\\]" $name -> bit]} {
    lappend read_value [list $bit $inst]
  } elseif {[regexp "^[string map {. \\.} $prefix]\\.drain_value\\\[" $name]} {
    lappend drain_value $inst
  }
}
if {[llength $members] == 0} { error "accfile report: no instance under $prefix" }
if {[llength $read_value] == 0 || [llength $drain_value] == 0 || [llength $entries] == 0} {
  error "accfile report: $prefix lacks read registers, drain registers or entries"
}

# Read ports 0 and 1 share one packed register, port p in the upper or lower
# half. Write port p fills the entries of parity p, data and clock gate.
set width [expr {[llength $read_value] / 2}]
proc data_pins {insts} {
  set pins {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin in {D ENA}} { lappend pins [$inst getName]/$pin }
    }
  }
  return $pins
}
set ports {}
foreach port {0 1} {
  set insts {}
  foreach item $read_value {
    lassign $item bit inst
    if {$bit / $width == $port} { lappend insts $inst }
  }
  dict set ports "read $port" [data_pins $insts]
}
dict set ports "read 2" [data_pins $drain_value]
foreach port {0 1} {
  set insts {}
  foreach item $entries {
    lassign $item entry kind inst
    if {$entry % 2 == $port} { lappend insts $inst }
  }
  dict set ports "write $port" [data_pins $insts]
}

set report [open $::env(REPORT_FILE) w]
puts $report "accumulator file of $::env(DESIGN_NAME) at $::env(REPORT_STAGE), corner $session_corner, [file tail $::env(REPORT_SDC)]"
puts $report [format "%-8s %6s %9s %9s  %s" port pins setup hold "worst setup endpoint"]
set problems 0
dict for {port names} $ports {
  set pins [get_pins $names]
  set setup ""
  set hold ""
  set worst ""
  foreach pin $pins {
    set late [get_property $pin slack_max]
    set early [get_property $pin slack_min]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
      puts $report "$port: [get_full_name $pin] is not timed"
      incr problems
      continue
    }
    if {$setup eq "" || $late < $setup} { set setup $late; set worst [get_full_name $pin] }
    if {$hold eq "" || $early < $hold} { set hold $early }
  }
  if {$setup eq ""} {
    puts $report "$port: no timed pin"
    incr problems
    continue
  }
  puts $report [format "%-8s %6d %9.1f %9.1f  %s" $port [llength $pins] $setup $hold $worst]
}

# Placed area: the file's own registers and gates, and the logic that feeds
# their data and enable pins back to the nearest register or port. The
# netlist is flat, so the cones stand in for the module's combinational cells.
set counted {}
foreach inst $members { dict set counted [$inst getName] $inst }
set frontier {}
foreach inst $members {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {D ENA}} { lappend frontier $iterm }
  }
}
while {[llength $frontier]} {
  set iterm [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    if {[dict exists $counted [$inst getName]] || [[$inst getMaster] isSequential]} continue
    dict set counted [$inst getName] $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { lappend frontier $input }
    }
  }
}
set area 0.0
set tile_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set cell [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set tile_area [expr {$tile_area + $cell}]
  if {[dict exists $counted [$inst getName]]} { set area [expr {$area + $cell}] }
}
puts $report ""
puts $report [format "placed area %.1f um2 in %d cells (%d registers and gates), %.1f%% of the tile's cell area" \
  $area [dict size $counted] [llength $members] [expr {100.0 * $area / $tile_area}]]
close $report

if {$problems} { error "accfile report: $problems problems, see $::env(REPORT_FILE)" }
