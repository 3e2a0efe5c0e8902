Top floorplan and placement with the routed tile
================================================

The top was placed with the routed tile's own abstract (44.226 x 83.970 um,
210 signal pins on M4 in a 20 um band at the north end of the east edge,
clock pin at y 72.864 um) and its slow and fast Liberty. The figures of
``floorplan.rst`` rested on a stand-in and are replaced by these.

Outline
-------

``flow/dgr_top/floorplan.py`` derives every size from the abstracts and the
kit's tracks, as before. The west SRAM column sets the height, and four
tiles, four column channels and the spine set the width.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Derivation and value
   * - channels A and C
     - the specification's 12 um, less the move of the flipped rows onto
       the M4 tracks: 11.94 um
   * - SRAM column gaps
     - 12 um clear plus a 2.16 um halo on each side: 16.32 um, in line with
       channels A and C
   * - sg1 above sg2
     - one halo, 2.16 um (see `Abutted SRAMs`_)
   * - channel between rows 1 and 2
     - 2 x 84 + 2.16 - 2 x 83.97 um beside sg1 and sg2, less the track
       moves: 6.6 um
   * - column channels
     - 210 pins, each on a vertical track of M3, M5 or M7 (64.2 a micron),
       half of them used: 6.588 um between inner and outer tiles and between
       an inner tile and its SRAM column
   * - logic strip
     - 30 um between the SRAM pin edges, rows 25.65 um wide after the halos
   * - spine
     - 2 x 16.72 um of SRAM and the strip: 63.44 um
   * - die
     - width 2 x 1.08 + 4 x 44.226 + 4 x 6.588 + 63.44 = 268.866 um on the
       sites; height 2 x 2.16 + 4 x 84 + 2 x 16.32 + 2.16 = 375.3 um on the
       rows; aspect 1.40

``make top-check`` measures the placed and routed DEF: every channel between
tiles is at most 11.94 um, the widest of them channels A and C, and the two
crossing gaps of each SRAM column are 12 um clear of the halos.

Tiles and SRAMs stand at these origins (um):

.. list-table::
   :header-rows: 1

   * - Macros
     - Origin
     - Orientation
   * - tiles, columns 0 to 3
     - x 1.08, 51.894, 172.736, 223.55
     - west R0 or MX, east MY or R180
   * - tiles, rows 0 to 3
     - y 286.758, 190.848, 100.278, 4.368
     - rows 0 and 2 flipped
   * - u_sg0 to u_sg3
     - x 102.708; y 288.96, 188.64, 102.48, 2.16
     - MY
   * - u_phase_table, u_wterm_table, u_out_buffer
     - x 149.428; y 288.96, 166.512, 2.16
     - R0

Placement
---------

Synthesis kept the tiles and SRAMs as cells (10,504 cells, 3,360
registers). The scan swap now lives in the common script, which keeps the
four reset synchronizer flops off the chains, and the common stitch lays its
serpentine over the rows alone: chain 8 holds 3,398 flops of ``clk`` and
chain 9 86 of ``cfg_clk``. ``check_power_grid`` finds VDD and VSS each in
one piece.

Setup with an ideal clock and placement wires, at the slow corner in mode
``func``, before any repair:

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - routed tile, stock global-route settings
     - -24.1
     - -39.5
     - ``scan_out[3]``, ``in_ready``, ``scan_out[1]``
   * - final floorplan and settings
     - +50.3
     - 0
     - none

The three endpoints of the first run were long wires to the south edge
(``scan_out[3]`` leaves ``u_tile_0_3`` in the north-east corner) and a weak
output buffer on ``in_ready``, which the repair after the clock tree mends.

Global route
------------

With the stock settings (a quarter of every layer held back) the flow's
global route overflowed by one track on eleven edges::

    M6   707675   132226   18.68%   1 / 0 / 9
    Total                           1 / 2 / 11
    [INFO GRT-9010] 11 gcell edges exceed the adjusted capacity by 11 tracks;
    all have free tracks.

The congested edges sat over the east edges of ``u_sg1`` and ``u_sg2``,
beside the pin bands of rows 1 and 2. The tile's pin band is 20 um long and
lies beside ``u_sg1`` (row 1) and ``u_sg2`` (row 2), not beside the gap, so
the buses of the inner and outer tiles of those rows cross the SRAMs on M6,
which is the only east-west layer over a macro. M5 to M7 carry no cell pins,
and ``flow/dgr_top/fastroute.tcl`` now holds nothing back on them.

.. list-table::
   :header-rows: 1

   * - Adjustment on M5 to M7
     - Overflow
     - Where
   * - 0.25 (stock)
     - 11 tracks, 11 edges
     - M6 over the pin edges of sg1 and sg2, M3 and M5 below gap A
   * - 0.15
     - 4 tracks, 4 edges
     - M6 over the pin edges of sg1 and sg2
   * - 0
     - none
     -

Crossings
---------

``make top-crossings`` counts the nets whose global-route guides cross each
channel and gap on the east-west layers, against the tracks there, after the
flow's own global route of the final run (DR-6 of the design review):

.. list-table::
   :header-rows: 1

   * - Crossing
     - Side
     - M2
     - M4
     - M6
     - Nets on tracks
   * - channel A
     - west
     - 54%
     - 56%
     - 57%
     - 411 on 744 (55%)
   * - channel A
     - east
     - 54%
     - 56%
     - 60%
     - 420 on 744 (56%)
   * - channel C
     - west
     - 55%
     - 54%
     - 62%
     - 420 on 743 (57%)
   * - channel C
     - east
     - 56%
     - 56%
     - 59%
     - 420 on 743 (57%)
   * - gap A
     - west
     - 33%
     - 37%
     - 43%
     - 373 on 1,018 (37%)
   * - gap A
     - east
     - 32%
     - 34%
     - 35%
     - 339 on 1,018 (33%)
   * - gap C
     - west
     - 33%
     - 35%
     - 37%
     - 355 on 1,017 (35%)
   * - gap C
     - east
     - 30%
     - 34%
     - 35%
     - 330 on 1,017 (32%)

No gap or channel overflows, and the whole global route has none. The
busiest place left is the pin edge of the west SRAM column next to gap C,
which the router reports at 118% of what detailed routing can fill (0.9% of
the die above 100%). Detailed routing closed it with no marker.

Abutted SRAMs
-------------

In the first routed run ``u_sg1`` stood directly on ``u_sg2``. Detailed
routing left one marker, and neither its own repair nor a marker repair on
the routed database cleared it::

    violation type: Metal Spacing
        srcs: net:_04469_ inst:u_sg2.u_macro
        bbox = (119.4040, 186.4800) - (119.4280, 186.5280) on Layer M4

The net ends on ``u_sg1``'s ``rd_out[0]``, the lowest pin of the macro,
48 nm above its bottom edge, and the wire to it comes within M4 spacing of
``u_sg2``'s obstruction. ``u_sg1`` now stands one halo (2.16 um, a multiple
of the row height and of the M4 pitch, so its pins stay on tracks) above
``u_sg2``. The die grew from 373.14 to 375.3 um and the channel between rows
1 and 2 from 4.44 to 6.6 um. Detailed routing then ended with no marker.
