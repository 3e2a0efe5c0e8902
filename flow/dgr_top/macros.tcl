set floorplan [exec $::env(PYTHON_EXE) $::env(TOP_FLOORPLAN) tcl \
  --tile-lef $::env(TILE_LEF) --platform-dir $::env(PLATFORM_DIR)]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# macros by master
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "dgr_tile"} {
    lappend tiles $inst
  } elseif {[string match fakeram_* $master]} {
    lappend srams $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "macros: [$inst getName] ($master) has no place in the floorplan"
  }
}
if {[llength $tiles] != 16 || [llength $srams] != 7} {
  error "macros: expected 16 tiles and 7 SRAMs, found [llength $tiles] and [llength $srams]"
}

proc place_at {inst x y orientation} {
  set name [$inst getName]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set placed [$inst getLocation]
  if {[lindex $placed 0] != [to_dbu $x] || [lindex $placed 1] != [to_dbu $y]} {
    lassign [lmap value $placed { expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])} }] placed_x placed_y
    error "macros: $name moved from ($x, $y) to ($placed_x, $placed_y) um to reach the tracks"
  }
  $inst setPlacementStatus FIRM
}

# tiles
foreach inst $tiles {
  set name [$inst getName]
  if {![dict exists $floorplan tiles $name]} { error "macros: no slot for tile $name" }
  place_at $inst {*}[dict get $floorplan tiles $name]
}

# SRAMs, by the wrapper around each macro
foreach inst $srams {
  set name [$inst getName]
  if {![regexp {^(u_[a-z0-9_]+)[./]u_macro$} $name -> wrapper] || ![dict exists $floorplan srams $wrapper]} {
    error "macros: no slot for SRAM $name"
  }
  set master [[$inst getMaster] getName]
  set expected [dict get $floorplan sram_masters $wrapper]
  if {$master ne $expected} { error "macros: $name is $master, the floorplan expects $expected" }
  place_at $inst {*}[dict get $floorplan srams $wrapper]
}

# Rows stay only in the logic strip, clear of the SRAM halo, so that no cell
# lands in a channel and no row piece beside a macro is too short for a tap.
lassign [dict get $floorplan rows] row_left row_right
set row_left [to_dbu $row_left]
set row_right [to_dbu $row_right]
set kept 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orientation [$row getOrient]
  set spacing [$row getSpacing]
  set origin_x [lindex [$row getOrigin] 0]
  set origin_y [lindex [$row getOrigin] 1]
  odb::dbRow_destroy $row
  set left [expr {max($origin_x, $origin_x + (($row_left - $origin_x + $site_width - 1) / $site_width) * $site_width)}]
  set right [expr {min([$box xMax], $row_right)}]
  set sites [expr {($right - $left) / $site_width}]
  if {$sites <= 0} continue
  odb::dbRow_create $block $name $site $left $origin_y $orientation HORIZONTAL $sites $spacing
  incr kept
}
puts "macros: $kept rows kept in the strip from [expr {$row_left / double($dbu)}] to [expr {$row_right / double($dbu)}] um"

# keep-outs
dict for {name box} [dict get $floorplan keepouts] {
  lassign $box x0 y0 x1 y1
  odb::dbBlockage_create $block [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
}

# routing keep-outs in the narrow gaps of the SRAM columns
dict for {name box} [dict get $floorplan route_keepouts] {
  lassign $box x0 y0 x1 y1
  foreach layer {M2 M3 M4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
  }
}
puts "macros: routing keep-outs on M2 to M4 in [dict size [dict get $floorplan route_keepouts]] SRAM column gaps"

# report
foreach key {die column_channel channel_a channel_c channel_b strip} {
  puts "macros: $key [dict get $floorplan $key]"
}
foreach inst [concat $tiles $srams] {
  set box [$inst getBBox]
  puts [format "macros: %-24s %-6s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
