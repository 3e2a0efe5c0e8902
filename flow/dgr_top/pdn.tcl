# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The grid builder keeps straps out of routing obstructions. Obstructions on
# M5 outside the spine hold those straps to the spine, off the tiles.
# flow/dgr_top/pdn_check.tcl removes them after the grid is built.
set floorplan [exec $::env(PYTHON_EXE) $::env(TOP_FLOORPLAN) tcl \
  --tile-lef $::env(TILE_LEF) --platform-dir $::env(PLATFORM_DIR)]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
lassign [lmap value [dict get $floorplan spine] { expr {round($value * $dbu)} }] spine_west spine_east
set m5 [[ord::get_db_tech] findLayer M5]
odb::dbObstruction_create $block $m5 [$die xMin] [$die yMin] $spine_west [$die yMax]
odb::dbObstruction_create $block $m5 $spine_east [$die yMin] [$die xMax] [$die yMax]

# Spine: rails for the strip's rows, M5 onto the SRAMs' M4 stripes, and
# stacked vias from M5 straight to M8. There is no M6 or M7 strap in the
# spine, so the tile buses cross the SRAM columns on M6 with only the
# stacks' pads in the way, and every M5 strap is fed every 10.8 um.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
# M8 and M9 at the widest the kit allows: with 1.6 um straps every 21.6 um
# the drop from the bumps reached 2.1% on VDD and 2.8% on VSS over row 0,
# against the top's 2%
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 5.4
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# Two rows of cuts a stack: full arrays under the 2 um M8 straps covered
# 31 of every 169 M6 tracks over the SRAM columns, and the tile buses that
# cross there took detours of up to 140 um, which broke the slew limit
# at the end of four result wires of tile 1_0. Each stack carries under
# 0.2 mA, so two cuts are plenty. The cut pitch keeps the deck's V6
# spacing, which the default arrays broke 83,000 times at sign-off.
add_pdn_connect -grid top -layers {M5 M8} -max_rows 2 -cut_pitch 0.078
# pitch of the cuts set for the deck's via spacing, which the default arrays break
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SRAMs: their M4 stripes to the M5 straps
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

# tiles: vertical M7 straps over each tile, from its M6 straps up to M8
define_pdn_grid -name tile -macro -cells dgr_tile -voltage_domains CORE
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tile -layers {M7 M8}
