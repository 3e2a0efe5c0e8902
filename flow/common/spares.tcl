# Spare groups, created after global placement and before the chains are
# stitched, at the points of the level's plan (SPARE_PLAN). Each cell goes
# to the free stretch of a row nearest its group's point, found from the
# placed cells' extents; detailed placement then legalizes it with the rest.
# the hook is sourced inside a procedure, and the procedures below share these
global rows row_base row_height row_count site_width dbu taken
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# plan: kinds and groups
set spare_kinds {}
set spare_groups {}
set plan [open $::env(SPARE_PLAN)]
while {[gets $plan line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  switch -- [lindex $line 0] {
    kind { lappend spare_kinds [lrange $line 1 end] }
    group { lappend spare_groups [lrange $line 1 end] }
    cover - distance - reach {}
    default { error "spares: unknown line in $::env(SPARE_PLAN): $line" }
  }
}
close $plan
if {![llength $spare_kinds] || ![llength $spare_groups]} { error "spares: no kinds or groups in $::env(SPARE_PLAN)" }

# rows and what the global placement put in them
set site_width 0
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]
set row_base [lindex $rows 0 0]
set row_count [llength $rows]

proc spare_row_index {y} {
  expr {int(floor(double($y - $::row_base) / $::row_height))}
}

array set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set first [spare_row_index [$box yMin]]
  set last [spare_row_index [expr {[$box yMax] - 1}]]
  for {set r [expr {max(0, $first)}]} {$r <= min($last, $row_count - 1)} {incr r} {
    lappend taken($r) [list [$box xMin] [$box xMax]]
  }
}

# nearest free stretch of width w to x in row r, or "" if none within the
# window; stretches are snapped to the site grid
proc spare_free_x {r x w window} {
  lassign [lindex $::rows $r] y0 y1 rx0 rx1
  set lo [expr {max($rx0, $x - $window)}]
  set hi [expr {min($rx1, $x + $window)}]
  set busy {}
  if {[info exists ::taken($r)]} {
    foreach span $::taken($r) {
      lassign $span a b
      if {$b > $lo && $a < $hi} { lappend busy $span }
    }
  }
  set busy [lsort -integer -index 0 $busy]
  set best ""
  set best_cost 0
  set cursor $lo
  foreach span [concat $busy [list [list $hi $hi]]] {
    lassign $span a b
    set start [expr {$rx0 + (($cursor - $rx0 + $::site_width - 1) / $::site_width) * $::site_width}]
    set end $a
    if {$end - $start >= $w} {
      set want [expr {$rx0 + (($x - $w / 2 - $rx0) / $::site_width) * $::site_width}]
      set place [expr {min(max($want, $start), $end - $w)}]
      set place [expr {$rx0 + (($place - $rx0) / $::site_width) * $::site_width}]
      if {$place < $start} { set place [expr {$place + $::site_width}] }
      if {$place + $w <= $end} {
        set cost [expr {abs($place + $w / 2 - $x)}]
        if {$best eq "" || $cost < $best_cost} {
          set best $place
          set best_cost $cost
        }
      }
    }
    set cursor [expr {max($cursor, $b)}]
  }
  return $best
}

proc spare_place {inst x y} {
  set w [[$inst getMaster] getWidth]
  set home [spare_row_index $y]
  foreach window [list [expr {6 * $::dbu}] [expr {15 * $::dbu}]] {
    for {set d 0} {$d < 12} {incr d} {
      foreach r [lsort -unique [list [expr {$home - $d}] [expr {$home + $d}]]] {
        if {$r < 0 || $r >= $::row_count} continue
        set place [spare_free_x $r $x $w $window]
        if {$place eq ""} continue
        lassign [lindex $::rows $r] y0 y1 rx0 rx1 orient
        $inst setOrient $orient
        $inst setLocation $place $y0
        $inst setPlacementStatus PLACED
        lappend ::taken($r) [list $place [expr {$place + $w}]]
        return
      }
    }
  }
  error "spares: no free site for [$inst getName] near ([expr {double($x) / $::dbu}], [expr {double($y) / $::dbu}])"
}

proc spare_pins {master direction} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq $direction} { lappend pins [$mterm getName] }
  }
  return $pins
}

# the scan flops' enable, after any port buffer
set scan_enable ""
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set scan_enable [[$inst findITerm SE] getNet]
    if {$scan_enable ne "NULL"} break
  }
}
if {$scan_enable eq "" || $scan_enable eq "NULL"} { error "spares: no scan flop with a scan enable" }

# groups
set tie_limit 16
set created 0
foreach group $spare_groups {
  lassign $group index gx gy
  set domains [lrange $group 3 end]
  set x [expr {round($gx * $dbu)}]
  set y [expr {round($gy * $dbu)}]
  set prefix spare_g${index}

  set cells {}
  array unset spare_number
  foreach kind $spare_kinds {
    lassign $kind name master_name number domain
    if {$domain ne "" && [lsearch -exact $domains $domain] < 0} continue
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no cell $master_name" }
    for {set i 0} {$i < $number} {incr i} {
      set n [incr spare_number($name)]
      set inst [odb::dbInst_create $block $master ${prefix}_${name}_$n]
      spare_place $inst $x $y
      lappend cells [list $name $inst $domain]
      incr created
    }
  }

  # ties first, then gate inputs and the flops' data inputs
  set low ""
  set high ""
  foreach cell $cells {
    lassign $cell name inst domain
    if {$name eq "tielo"} { set low $inst }
    if {$name eq "tiehi"} { set high $inst }
  }
  if {$low eq "" || $high eq ""} { error "spares: group $index has no tie cells" }
  set low_net [odb::dbNet_create $block ${prefix}_lo]
  set high_net [odb::dbNet_create $block ${prefix}_hi]
  [$low findITerm [lindex [spare_pins [$low getMaster] OUTPUT] 0]] connect $low_net
  [$high findITerm [lindex [spare_pins [$high getMaster] OUTPUT] 0]] connect $high_net

  # the pins are shared evenly between the two ties, flops' data inputs first
  set tied 0
  foreach cell $cells {
    lassign $cell name inst domain
    if {$domain ne ""} { incr tied; continue }
    if {![string match tie* $name]} { incr tied [llength [spare_pins [$inst getMaster] INPUT]] }
  }
  set low_share [expr {($tied + 1) / 2}]
  set low_pins 0
  set high_pins 0
  foreach cell $cells {
    lassign $cell name inst domain
    if {$domain ne ""} {
      set clock [$block findBTerm $domain]
      if {$clock eq "NULL"} { error "spares: no clock port $domain" }
      [$inst findITerm CLK] connect [$clock getNet]
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm D] connect $low_net
      incr low_pins
    }
  }
  foreach cell $cells {
    lassign $cell name inst domain
    if {$domain ne "" || [string match tie* $name]} continue
    foreach pin [spare_pins [$inst getMaster] INPUT] {
      if {$low_pins < $low_share} {
        [$inst findITerm $pin] connect $low_net
        incr low_pins
      } else {
        [$inst findITerm $pin] connect $high_net
        incr high_pins
      }
    }
  }
  if {$low_pins > $tie_limit || $high_pins > $tie_limit} {
    error "spares: group $index ties $low_pins pins low and $high_pins high, over $tie_limit"
  }

  # Gates, ties and tie nets are untouchable from here on. Flops stay free
  # until the tree is built, since the tree builder stops at an untouchable
  # sink; the step after the tree marks them.
  foreach cell $cells {
    lassign $cell name inst domain
    if {$domain eq ""} { $inst setDoNotTouch 1 }
  }
  $low_net setDoNotTouch 1
  $high_net setDoNotTouch 1
}
array unset spare_number
puts "spares: $created cells in [llength $spare_groups] groups"
