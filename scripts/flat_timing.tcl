# port budgets of the session with the tiles as macros
foreach name {FLAT_MODE FLAT_REPORT FLAT_PORT_REFERENCE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "flat timing: $name is not set" }
}
if {![file readable $::env(FLAT_PORT_REFERENCE)]} { error "flat timing: cannot read $::env(FLAT_PORT_REFERENCE)" }
set port_reference {}
set stream [open $::env(FLAT_PORT_REFERENCE)]
while {[gets $stream line] >= 0} {
  if {[catch {llength $line} words] || $words != 5 || ![string is double -strict [lindex $line 2]] \
      || ![string is double -strict [lindex $line 3]] || ![string is double -strict [lindex $line 4]]} {
    error "flat timing: cannot read '$line' in $::env(FLAT_PORT_REFERENCE)"
  }
  dict set port_reference [lindex $line 0] [lrange $line 1 4]
}
close $stream
if {![dict size $port_reference]} { error "flat timing: no reference in $::env(FLAT_PORT_REFERENCE)" }

# The constraints source the sign-off helper, which defines at_mean_arrival
# again each time. It is put back after every source, so that each port
# budget counts from the register that the session with the tiles as macros
# chose. Taken flat, the mean would include the tiles' flops.
proc flat_reference {clock} {
  set name [get_name [get_clocks $clock]]
  if {![dict exists $::port_reference $name]} { error "flat timing: no port reference for clock $name" }
  set label [lindex [dict get $::port_reference $name] 0]
  set pin [get_pins -quiet $label]
  if {[llength $pin] != 1} { error "flat timing: reference pin $label of $name is not in the flat netlist" }
  return [list -clock $name -reference_pin $pin]
}
proc flat_keep_reference {args} { proc ::at_mean_arrival {clock} { flat_reference $clock } }
trace add execution source leave flat_keep_reference

source [file join [file dirname [info script]] flat_session.tcl]

set mode $::env(FLAT_MODE)
set setup [worst_slack -max]
set hold [worst_slack -min]

# references that the port budgets hold, read back from the timer
set effective [file rootname $::env(FLAT_REPORT)]_ports.sdc
write_sdc -no_timestamp $effective
set held {}
set stream [open $effective]
while {[gets $stream line] >= 0} {
  if {![regexp {^set_(input|output)_delay } $line]} continue
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]} { error "flat timing: no clock in '$line' of $effective" }
  set pin none
  regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin
  dict set held $clock $pin 1
}
close $stream

# the same register at the same arrival in both sessions
set tolerance 0.1
set failures {}
set details {}
dict for {clock recorded} $port_reference {
  lassign $recorded label early late mean
  lappend details [format "  reference %-7s macros %-44s early %6.1f late %6.1f  mean %.1f" $clock $label $early $late $mean]
  set pins [expr {[dict exists $held $clock] ? [dict keys [dict get $held $clock]] : {}}]
  set label [lindex $pins 0]
  if {[llength $pins] != 1 || $label eq "none"} {
    lappend failures "port budgets of $clock count from [llength $pins] references: [join $pins {, }]"
    continue
  }
  set pin [get_pins $label]
  set flat_early [get_property $pin arrival_min_rise]
  set flat_late [get_property $pin arrival_max_rise]
  set apart [expr {max(abs($flat_early - $early), abs($flat_late - $late))}]
  lappend details [format "  reference %-7s flat   %-44s early %6.1f late %6.1f  apart %.2f" $clock $label $flat_early $flat_late $apart]
  if {$apart > $tolerance} { lappend failures [format "%s reference %.2f ps away from the macros' (limit %.1f ps)" $clock $apart $tolerance] }
}
foreach clock [dict keys $held] {
  if {![dict exists $port_reference $clock]} { lappend failures "port budgets of $clock have no reference from the macros' session" }
}

# out_ready to the stall counter and the output word enables
set port_paths {}
foreach pattern {u_regs.u_core.counter* u_link_out.word*} {
  set cells [get_cells -quiet $pattern]
  foreach side {max min} {
    set path [expr {[llength $cells] ? [lindex [find_timing_paths -from [get_ports out_ready] -to $cells -path_delay $side -group_path_count 1] 0] : ""}]
    if {$path eq ""} {
      lappend port_paths [list $side $pattern "" ""]
    } else {
      lappend port_paths [list $side $pattern [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
  }
}

# sign-off's slack at the same endpoints, where a run is given
set signoff_slack {}
set signoff_read 0
set signoff_note "no sign-off run given"
set signoff_run [expr {[info exists ::env(FLAT_SIGNOFF_RUN)] ? $::env(FLAT_SIGNOFF_RUN) : ""}]
if {$signoff_run ne ""} {
  set signoff_corner [expr {[info exists ::env(FLAT_SIGNOFF_CORNER)] ? $::env(FLAT_SIGNOFF_CORNER) : $flat_corner}]
  set facts [file join $signoff_run timing $mode $signoff_corner sta.tsv]
  if {![file readable $facts]} {
    set signoff_note "sign-off run $signoff_run has no $mode/$signoff_corner timing ($facts)"
  } else {
    set signoff_read 1
    set signoff_note "sign-off figures from $facts"
    set wanted {}
    foreach entry $port_paths { if {[lindex $entry 2] ne ""} { dict set wanted [lindex $entry 2] 1 } }
    set stream [open $facts]
    while {[gets $stream line] >= 0} {
      set fields [split $line \t]
      switch -- [lindex $fields 0] {
        slack {
          lassign $fields - side - - slack end start
          if {![dict exists $wanted $end]} continue
          if {$side ni {max min} || ![string is double -strict $slack]} { error "flat timing: cannot read '$line' in $facts" }
          dict set signoff_slack $side,$end [list [expr {$slack * 1000}] $start]
        }
        reference {
          lassign $fields - clock label time
          if {![string is double -strict $time]} { error "flat timing: cannot read '$line' in $facts" }
          lappend details [format "  reference %-7s sign-off %-42s midway %6.1f (its own extraction)" $clock $label [expr {$time * 1000}]]
        }
      }
    }
    close $stream
  }
}
foreach entry $port_paths {
  lassign $entry side pattern end slack
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  if {$end eq ""} {
    lappend details [format "  out_ready %-5s to %-40s no path" $check $pattern]
    continue
  }
  set line [format "  out_ready %-5s to %-40s flat %+7.1f" $check $end $slack]
  if {[dict exists $signoff_slack $side,$end]} {
    lassign [dict get $signoff_slack $side,$end] figure start
    append line [format "  sign-off %+7.1f" $figure]
    if {$start ne "out_ready"} { append line " (its worst path there starts at $start)" }
  } elseif {$signoff_read} {
    append line "  sign-off: none"
  }
  lappend details $line
}
lappend details "  $signoff_note"

set verdict [expr {$setup >= 0 && $hold >= 0 && ![llength $failures] ? "PASS" : "FAIL"}]
set report [open $::env(FLAT_REPORT) w]
puts $report [format "%-6s %-6s %9.1f %10.1f %9.1f %10.1f  %s" $mode $flat_corner \
  $setup [total_negative_slack -max] $hold [total_negative_slack -min] $verdict]
puts $report [join $details \n]
foreach failure $failures { puts $report "  FAIL: $failure" }
close $report

# worst path of each kind, named by the tile instance or level it starts and ends in
proc flat_place {pin} {
  if {[$pin is_top_level_port]} { return port }
  if {[regexp {^(u_tile_\d_\d)/} [get_full_name $pin] -> tile]} { return $tile }
  return top
}
set paths [file rootname $::env(FLAT_REPORT)]_paths.txt
set listing [open $paths w]
foreach side {max min} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
  }
  if {$worst eq ""} { error "flat timing: no $side path in mode $mode at $flat_corner" }
  set start [get_property $worst startpoint]
  set end [get_property $worst endpoint]
  puts $listing [format "worst %s %.1f ps: %s (%s) to %s (%s)" $side [get_property $worst slack] \
    [get_full_name $start] [flat_place $start] [get_full_name $end] [flat_place $end]]
}
close $listing
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay min -group_path_count 200 -format end >> $paths

if {$verdict ne "PASS"} { error "flat timing: $verdict in mode $mode at $flat_corner, see $::env(FLAT_REPORT)" }
