Top floorplan and placement
===========================

.. image:: placed.png

The placed top with a stand-in tile abstract of the planned size. Sixteen
tiles stand in two columns of four on each side of the spine. The west SRAM
column holds the four subgrid macros, the east column the phase-increment
table, the w-term table and the output buffer, with gaps in line with
channels A and C. Hatched areas are placement blockages. The logic strip
between the SRAM columns holds all rows.

These figures rest on that stand-in (63.072 x 82.08 um, all 210 pins on M4
in a 20 um band at the north end of the east edge, setup 45 ps and
clock-to-output 170 ps in its Liberty), so they are estimates until the
tile's own abstract can be placed (see below).

Outline
-------

``flow/dgr_top/floorplan.py`` reads the tile and SRAM abstracts and the
kit's track pitches, and gives every size below. The west SRAM column sets
the height, and four tiles, two column channels a side and the spine set
the width.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Derivation and value
   * - channels A and C
     - the specification's 12 um, less up to one M4 pitch each side when a
       tile moves onto the tracks: 11.976 um
   * - SRAM column gaps
     - 12 um clear plus a 2.16 um halo on each side: 16.32 um, in line with
       channels A and C
   * - channel between rows 1 and 2
     - sg1 and sg2 (2 x 84 um) with their halos must fit between the gaps:
       2 x (84 - 82.08) + 2 x 2.16 = 8.16 um, 8.184 um on the tracks
   * - column channels
     - 210 tile pins, each on one vertical track of M3, M5 or M7 (64.2 tracks
       a micron), half of them used: 6.588 um between the inner and outer
       tiles, and the same between an inner tile and its SRAM column
   * - logic strip
     - 30 um between the SRAM pin edges, rows 25.65 um wide after the halos
   * - spine
     - 2 x 16.72 um of SRAM and the strip: 63.44 um
   * - die
     - width 2 x 1.08 + 4 x 63.072 + 4 x 6.588 + 63.44 = 344.25 um;
       height 2 x 2.16 + 4 x 84 + 2 x 16.32 = 373.14 um on the rows;
       aspect 1.08

Every tile and SRAM is found by master and instance name and placed without
being moved: the origins are computed so that every tile and SRAM pin lies
on a track in its orientation (rows 0 and 2 are flipped about x, the east
tiles mirrored about y, the west SRAMs mirrored so that their pins face the
strip).

.. list-table::
   :header-rows: 1

   * - Macros
     - Origin (um)
     - Orientation
   * - tiles, columns 0 to 3
     - x 1.08, 70.74, 210.428, 280.088
     - west R0 or MX, east MY or R180
   * - tiles, rows 0 to 3
     - y 284.616, 190.56, 100.296, 6.24
     - rows 0 and 2 flipped
   * - u_sg0 to u_sg3
     - x 140.4; y 286.8, 186.48, 102.48, 2.16
     - MY
   * - u_phase_table, u_wterm_table, u_out_buffer
     - x 187.12; y 286.8, 165.456, 2.16
     - R0

The input link (132 pins) lies on the north edge over the strip on M5, in
bit order. The south edge carries, west to east over the strip, the register
port with ``cfg_clk`` and ``cfg_rst_n`` (82 pins), then ``clk``, ``rst_n``
and the scan ports (24), then the output link (130).

The supply grid has M1 and M2 rails in the strip, M5 straps (0.12 um every
2.16 um) over the strip and the SRAMs onto their M4 stripes, M6 straps
(0.288 um every 8.64 um) in the spine outside the gaps, M7 straps (0.544 um
every 10.8 um) over the whole block onto the tiles' M6 straps, and M8 and M9
straps (1.6 um every 21.6 um), whose M9 straps are the block's supply pins.
``check_power_grid`` finds VDD and VSS each in one piece, and fails on the
same grid without the tiles' M6 to M7 connection (16 tiles cut off).

Results
-------

Synthesis kept the tiles and SRAMs as cells: 10,508 cells, 3,360 of them
registers. The flow ran to detailed placement on 4 threads, with the top's
flops swapped to scan flops and stitched into chain 8 (3,270 flops of
``clk``) and chain 9 (86 flops of ``cfg_clk``). Timing is setup at the slow
corner in the functional mode, with an ideal clock and placement wires. A
global route of the placed top gives the load on each crossing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells over the strip's rows
     - 19.8% at the start of placement (1,856.5 um2 of 9,360.6 um2)
   * - WNS, TNS
     - -13.7 ps, -34.1 ps (three endpoints)
   * - global route overflow
     - 6 tracks on 5 edges (M3, M6) at the pin edge of ``u_sg1`` below gap A, none in a gap or channel
   * - channels A and C, nets over M2, M4 and M6 tracks
     - 46% to 48% (343 to 356 nets on 747 or 748 tracks)
   * - SRAM column gaps, likewise
     - 15% to 31% (151 to 315 nets on 1,017 tracks)
   * - early sign-off on the placed DEF, both modes
     - lock, placement, sdc, constrained, exceptions pass

The flow repairs no setup before the clock tree, so these are the placed
netlist's own figures, 1.5% of the period at worst:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack
     - Cause
   * - ``scan_out[1]``
     - -13.7 ps
     - chain 1 leaves ``u_tile_0_3`` in the north-east corner and crosses the block to the south edge
   * - ``u_link_out.stored[8]``
     - -12.0 ps
     - ``out_ready`` reaches it through 17 gates behind the port's buffer
   * - ``out_valid``
     - -8.5 ps
     - a weak inverter drives the long wire from ``u_link_out.head_valid``

The ``out_ready`` path is the same in every run::

    470.0  470.0 v input external delay
     18.4  491.8 v input265/Y (BUFx6f_ASAP7_75t_SL)
     33.4  677.5 v _17903_/Y (AO221x1_ASAP7_75t_SL)
     27.0  882.5 ^ _17925_/Y (AO33x2_ASAP7_75t_SL)
           875.5   data required time

The interface has every data port registered on the block side, so
``out_ready`` should reach a register before this logic, which is an RTL
change in ``dgr_link_out``. The other two are for timing repair after the
clock tree.

Macro halo
----------

The first placement packed the cells into the middle 10 um of the strip.
The stock macro placer, which runs after the macro script and finds every
macro fixed, still puts a soft blockage of its 10 um halo round each macro::

    [WARNING MPL-0106] ... cells keep off the fixed macros by their halos,
    up to 10.0 um, and fill 39.7 % of the free rows instead of 19.5 %.

``MACRO_PLACE_HALO`` is now the SRAM halo of the floorplan, 2.16 um, which
the rows already keep.

.. list-table::
   :header-rows: 1

   * - Run
     - Free rows
     - Placed cells over free rows
     - Gap use
     - Overflow
   * - halo 10 um
     - 4,592.9 um2
     - 40.4%
     - 13% to 20%
     - 0
   * - halo 2.16 um
     - 9,360.6 um2
     - 19.8%
     - 16% to 30%
     - 0

Chain 8's end
-------------

The common stitch orders each clock's flops by a serpentine over strips of
the core, with an even number of strips so that a chain ends on the edge
where it began. The top's core spans the whole block, and its flops fill
only 4 of the 46 strips, so chain 8 ended at the north end of the logic
strip, 370 um from ``scan_out[8]``::

    0.0 ^ u_link_in.word_data[126]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
  628.2 ^ scan_out[8] (out)
  -90.4   slack (VIOLATED)

``flow/dgr_top/scan_stitch.tcl`` now narrows the core to the rows while the
stitch runs. Both chains then end at the south edge, and ``scan_out[8]`` is
no longer among the failing endpoints.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS
     - TNS
     - ``scan_out[8]``
   * - serpentine over the whole core
     - -90.4 ps
     - -190.8 ps
     - -90.4 ps
   * - serpentine over the strip
     - -13.7 ps
     - -34.1 ps
     - met

Tile pins and flipped rows
--------------------------

Every routing layer of the kit is marked on grid only, so a pin of a flipped
tile must still fall on the top's tracks. M4 tracks start at 12 nm with a
48 nm pitch and M6 tracks at 16 nm with a 64 nm pitch. A tile flipped about
x puts its pins on tracks only if its origin plus its height is 24 nm past a
multiple of 48 for M4 and 32 nm past a multiple of 64 for M6, and no length
is both. The macro placer refuses such a tile::

    [ERROR MPL-0005] Couldn't align pin u_tile_0_0/bc_tile_id[0] from the
    RightWayOnGridOnly layer M6 with the track-grid.

The tile's present abstract (53.568 x 69.12 um) has its pins on M4 and M6,
so ``floorplan.py`` stops on it::

    floorplan: the tile's pins cannot all be on the top's tracks in
    orientation MX; keep them on one horizontal layer

Pins on M4 alone (two tracks apart, 20 um for 210 pins) or on M2 and M4 with
a tile height of whole rows fit every orientation.

A trial with a stand-in of that size, its pins on M4, gives a die of
306.234 x 373.14 um (aspect 1.22). The SRAM column still sets the height, so
the channel between rows 1 and 2 grows to 34.1 um. Placement gave -1.1 ps,
and global routing two M3 edges over by one track each at the strip's west
edge above gap C.

Not checked
-----------

The tile's own abstract, the clock tree, hold, routing, static IR drop and
every routed check. Timing rests on the stand-in's Liberty, so paths into
and out of the tiles are estimates.
