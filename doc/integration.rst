Integration notes
=================

Conger-DGR is delivered as one hard macro, ``dgr_top``, with sixteen
instances of the hardened tile ``dgr_tile`` inside it. The chip places
eight such macros. This page lists what chip integration receives and what
it must provide.

Hand-off views
--------------

``make views`` builds both levels to GDS and gathers the views in
``build/views/dgr_top`` and ``build/views/dgr_tile``, with a SHA256SUMS file
over all of them. The tile's views are only needed for flat timing of the
macro.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - GDS
     - ``dgr_top.gds``, with the tile GDS merged into its sixteen instances.
       The kit's SRAMs have no layout and stay empty cells.
   * - LEF
     - ``dgr_top.lef``, the abstract: outline, 368 signal pins on M5,
       obstructions on M1 to M9 (the M8 straps among them), supply pins
       ``VDD`` and ``VSS`` on the M9 straps
   * - Liberty
     - ``dgr_top_slow.lib``, ``dgr_top_typ.lib`` and ``dgr_top_fast.lib``,
       each written in a session with only its own corner loaded, from the
       routed database with extracted parasitics and constraints without a
       driving cell
   * - Netlist
     - ``dgr_top.v``, the routed netlist, with the tiles and SRAMs as cells
   * - SPEF
     - ``dgr_top.spef``, extracted from the routed database. The kit gives
       one set of extraction rules, so one file serves every corner.
   * - SDC
     - ``dgr_top_func.sdc`` and ``dgr_top_shift.sdc``, the two modes'
       constraints as read on the routed database. The port delays are
       given against the mean clock arrival of the routed tree, written out
       as a reference pin, so the files need nothing from this repository.

``make views-check`` reads the views back in the tools that consume them.
Each level's LEF and slow Liberty go into a placement session of the
layout tool with the kit's technology LEF, where the level is instantiated
and placed as a macro and its LEF pins are compared with its Liberty pins.
Each level's netlist, SPEF and functional constraints go into a timing
session at the slow and the fast corner, with the tiles and SRAMs by their
Liberty. In the ``make signoff`` run of commit dd92221 every session
passed:

.. list-table:: Read-back of the views
   :header-rows: 1
   :widths: 16 42 42

   * - Level
     - Placement session
     - Timing session (setup slow, hold fast)
   * - ``dgr_top``
     - 310.77 x 304.83 um placed, 368 pins in LEF and Liberty alike,
       supply pins on M9
     - +38.0 ps, +9.3 ps, no unconstrained endpoint
   * - ``dgr_tile``
     - 54.702 x 68.04 um placed, 210 pins alike, supply pins on M6
     - +33.2 ps, +9.0 ps, no unconstrained endpoint

Every driver has parasitics in the SPEF except two tie cells and the
sixteen unused read bits of the phase-increment table, which drive no
net. Not read back: the GDS, which the sign-off's DRC and LVS read, the
typical Liberty, which no session here loads, and the shift-mode
constraints. The timing sessions take the SPEF for both corners, since
the kit has one set of extraction rules.

Outline and size
----------------

The macro is 310.77 x 304.83 um (94,732 um2). Its routed databases hold
222,618 standard cells, taps and filler cells aside: 12,818 in each of
the sixteen tiles and 17,530 in the top, with seven SRAMs. The
statement of work's estimate was about 444,000 cells. The first synthesis
showed that the function takes well under half of that, and the planned
size was corrected then (specification, section Floorplan, Planned size).

Pins
----

Every signal pin is on M5 over the logic strip of the spine. The input
link (``in_``) lies on the north edge, toward the preparation partition.
The south edge holds, west to east, the register port with ``cfg_clk``
and ``cfg_rst_n``, then the scan ports, ``rst_n`` and ``clk``, then the
output link. The
port list and every register are given in the interface specification.

Clocks
------

``clk`` runs at 943 ps and ``cfg_clk`` at 5 ns, asynchronous to each
other. The period of ``cfg_clk`` must be at least four ``clk`` periods
(the rated clocks give 5.3, or 5.6 with the 893 ps grade). Compute traffic does not
need ``cfg_clk``. It may stop while no register access is in flight, or
never start. The insertion delay from the ``clk`` pin to any flop is held
to 595 ps at both corners so that the preparation partition and the
output consumer can balance to it. Each tile contributes its own tree.

.. list-table:: Tile insertion delay (tile alone, routed)
   :header-rows: 1

   * - Corner
     - Minimum
     - Mean
     - Maximum
     - Spread
   * - slow
     - 147.7 ps
     - 156.1 ps
     - 165.3 ps
     - 17.6 ps
   * - fast
     - 87.9 ps
     - 92.8 ps
     - 98.1 ps
     - 10.2 ps

These figures are from the tile's own run (``make tile-reports``). In the
block, flat timing of the routed top with every tile's netlist and
parasitics (``make top-insertion`` in the ``make signoff`` run of commit
dd92221, ``runs/dgr_top/balanced_columns.rst``) gives these arrivals from
the ``clk`` pin to each group's flops, late arrivals with the 5% derate.
The spread is the group's own maximum less its minimum.

.. list-table:: Clock arrival from the ``clk`` pin by group (ps)
   :header-rows: 1
   :widths: 24 22 12 22 12

   * - Group
     - Slow: min / mean / max
     - Slow spread
     - Fast: min / mean / max
     - Fast spread
   * - top registers
     - 260.6 / 267.7 / 274.1
     - 13.6
     - 165.5 / 171.0 / 176.4
     - 10.9
   * - SRAMs
     - 271.9 / 278.7 / 285.7
     - 13.8
     - 173.8 / 178.2 / 183.2
     - 9.4
   * - ``u_tile_0_0``
     - 288.0 / 296.3 / 305.5
     - 17.6
     - 193.0 / 197.9 / 203.1
     - 10.1
   * - ``u_tile_0_1``
     - 289.1 / 297.4 / 306.7
     - 17.6
     - 186.3 / 191.2 / 196.5
     - 10.2
   * - ``u_tile_0_2``
     - 291.2 / 299.5 / 308.8
     - 17.6
     - 187.5 / 192.4 / 197.7
     - 10.2
   * - ``u_tile_0_3``
     - 286.2 / 294.6 / 303.8
     - 17.6
     - 191.4 / 196.3 / 201.6
     - 10.1
   * - ``u_tile_1_0``
     - 287.1 / 295.5 / 304.7
     - 17.6
     - 192.1 / 197.0 / 202.2
     - 10.1
   * - ``u_tile_1_1``
     - 287.6 / 295.9 / 305.2
     - 17.6
     - 184.8 / 189.7 / 195.0
     - 10.2
   * - ``u_tile_1_2``
     - 287.0 / 295.4 / 304.6
     - 17.6
     - 184.6 / 189.5 / 194.8
     - 10.2
   * - ``u_tile_1_3``
     - 289.8 / 298.2 / 307.4
     - 17.6
     - 194.7 / 199.6 / 204.8
     - 10.2
   * - ``u_tile_2_0``
     - 278.4 / 286.7 / 296.0
     - 17.6
     - 184.5 / 189.4 / 194.6
     - 10.1
   * - ``u_tile_2_1``
     - 281.7 / 290.0 / 299.3
     - 17.6
     - 179.8 / 184.7 / 190.0
     - 10.2
   * - ``u_tile_2_2``
     - 280.8 / 289.1 / 298.3
     - 17.6
     - 179.2 / 184.1 / 189.3
     - 10.2
   * - ``u_tile_2_3``
     - 284.4 / 292.7 / 302.0
     - 17.6
     - 189.9 / 194.8 / 200.0
     - 10.2
   * - ``u_tile_3_0``
     - 281.0 / 289.4 / 298.6
     - 17.6
     - 186.9 / 191.8 / 197.0
     - 10.1
   * - ``u_tile_3_1``
     - 283.2 / 291.6 / 300.8
     - 17.6
     - 181.2 / 186.1 / 191.4
     - 10.2
   * - ``u_tile_3_2``
     - 287.0 / 295.4 / 304.6
     - 17.6
     - 184.5 / 189.4 / 194.7
     - 10.1
   * - ``u_tile_3_3``
     - 281.7 / 290.0 / 299.2
     - 17.6
     - 187.5 / 192.4 / 197.7
     - 10.1

Over the whole compute domain the insertion delay is 308.8 ps at the slow
corner and 204.8 ps at the fast one, and the skew 48.2 ps and 39.3 ps,
against 595 ps and 100 ps.

The port budgets of the constraints count from the mean clock arrival of
the top's own registers, which the hand-off constraints give as a
reference pin.

Accumulator file
----------------

The accumulator file of each tile has three read ports and two write
ports. Its registers, clock gates and the logic that feeds their data and
enable pins take 803.7 um2 of the tile's placed cells (3,467 cells, 33.3%
of the tile's cell area), the same in every instance, since the tile is
one hard macro. The tile alone (``make tile-reports``) gives these worst
slacks:

.. list-table:: Accumulator-file ports, tile alone: setup / hold slack (ps)
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Corner
     - read 0
     - read 1
     - read 2
     - write 0
     - write 1
   * - slow
     - 375.4 / 128.8
     - 375.5 / 121.3
     - 256.1 / 142.5
     - 554.2 / 94.8
     - 554.3 / 84.5
   * - fast
     - 640.3 / 51.7
     - 640.3 / 48.6
     - 594.6 / 57.8
     - 742.6 / 42.5
     - 742.7 / 37.6

In the block (``make top-accfile``, flat timing of the routed top with
every tile's netlist and parasitics, the ``make signoff`` run of commit
dd92221) each instance gives the figures below. Every path of the file
starts and ends inside one tile on the tile's own clock tree, so the
block's arrival at each tile shifts both ends alike, and the instances
agree with each other to 0.1 ps. Timed alone in the same static timer,
the tile gives exactly the block's hold figures. In the block the clock
reaches the launching flop 122 ps later and the capturing flop 140 ps
later, and 18.3 ps more clock reconvergence pessimism removal cancels the
derate on the longer common path. The tile-alone table above comes from
the router's timer, which shortens a cell's early delay where two of its
inputs share a net. In the read mux an OA332 has A2 and A3 on one net,
so a path reads up to 14.9 ps less hold there than in the static timer
(128.8 against 143.7 ps). The block's hold figures on such paths are
therefore up to 15 ps optimistic, against margins over 120 ps at the slow
corner and 37 ps at the fast one.

.. list-table:: Accumulator-file ports in the block, slow corner (SS 0.63 V 100 C): setup / hold slack (ps)
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Tile
     - read 0
     - read 1
     - read 2
     - write 0
     - write 1
   * - ``u_tile_0_0``
     - 375.4 / 135.1
     - 375.5 / 130.0
     - 256.2 / 144.7
     - 554.2 / 94.7
     - 554.3 / 84.5
   * - ``u_tile_0_1``
     - 375.4 / 135.1
     - 375.5 / 130.0
     - 256.2 / 144.7
     - 554.2 / 94.7
     - 554.3 / 84.5
   * - ``u_tile_0_2``
     - 375.4 / 135.1
     - 375.5 / 130.0
     - 256.2 / 144.7
     - 554.2 / 94.7
     - 554.3 / 84.5
   * - ``u_tile_0_3``
     - 375.4 / 135.1
     - 375.5 / 130.0
     - 256.2 / 144.7
     - 554.2 / 94.7
     - 554.3 / 84.5
   * - ``u_tile_1_0``
     - 375.4 / 135.1
     - 375.5 / 130.0
     - 256.2 / 144.7
     - 554.2 / 94.7
     - 554.3 / 84.5
   * - ``u_tile_1_1``
     - 375.4 / 135.1
     - 375.5 / 130.0
     - 256.2 / 144.7
     - 554.2 / 94.7
     - 554.3 / 84.5
   * - ``u_tile_1_2``
     - 375.4 / 135.1
     - 375.5 / 130.0
     - 256.2 / 144.7
     - 554.2 / 94.7
     - 554.3 / 84.5
   * - ``u_tile_1_3``
     - 375.4 / 135.1
     - 375.5 / 130.0
     - 256.2 / 144.7
     - 554.2 / 94.7
     - 554.3 / 84.4
   * - ``u_tile_2_0``
     - 375.4 / 135.1
     - 375.5 / 130.0
     - 256.2 / 144.7
     - 554.2 / 94.7
     - 554.3 / 84.5
   * - ``u_tile_2_1``
     - 375.4 / 135.1
     - 375.5 / 130.0
     - 256.2 / 144.7
     - 554.2 / 94.7
     - 554.3 / 84.5
   * - ``u_tile_2_2``
     - 375.4 / 135.1
     - 375.5 / 130.0
     - 256.2 / 144.7
     - 554.2 / 94.7
     - 554.3 / 84.5
   * - ``u_tile_2_3``
     - 375.4 / 135.1
     - 375.5 / 130.0
     - 256.2 / 144.7
     - 554.2 / 94.7
     - 554.3 / 84.4
   * - ``u_tile_3_0``
     - 375.4 / 135.1
     - 375.5 / 130.0
     - 256.2 / 144.7
     - 554.2 / 94.7
     - 554.3 / 84.5
   * - ``u_tile_3_1``
     - 375.4 / 135.1
     - 375.5 / 130.0
     - 256.2 / 144.7
     - 554.2 / 94.7
     - 554.3 / 84.5
   * - ``u_tile_3_2``
     - 375.4 / 135.1
     - 375.5 / 130.0
     - 256.2 / 144.7
     - 554.2 / 94.7
     - 554.3 / 84.5
   * - ``u_tile_3_3``
     - 375.4 / 135.1
     - 375.5 / 130.0
     - 256.2 / 144.7
     - 554.2 / 94.7
     - 554.3 / 84.5

.. list-table:: Accumulator-file ports in the block, fast corner: setup / hold slack (ps)
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Tile
     - read 0
     - read 1
     - read 2
     - write 0
     - write 1
   * - ``u_tile_0_0``
     - 640.4 / 56.0
     - 640.3 / 54.6
     - 594.7 / 61.3
     - 742.6 / 42.5
     - 742.7 / 37.6
   * - ``u_tile_0_1``
     - 640.5 / 56.0
     - 640.3 / 54.7
     - 594.7 / 61.3
     - 742.6 / 42.5
     - 742.7 / 37.7
   * - ``u_tile_0_2``
     - 640.4 / 56.0
     - 640.3 / 54.7
     - 594.7 / 61.3
     - 742.6 / 42.5
     - 742.7 / 37.7
   * - ``u_tile_0_3``
     - 640.4 / 56.0
     - 640.3 / 54.6
     - 594.7 / 61.2
     - 742.6 / 42.5
     - 742.6 / 37.6
   * - ``u_tile_1_0``
     - 640.4 / 56.0
     - 640.3 / 54.7
     - 594.7 / 61.3
     - 742.6 / 42.5
     - 742.7 / 37.6
   * - ``u_tile_1_1``
     - 640.5 / 56.0
     - 640.3 / 54.7
     - 594.7 / 61.3
     - 742.6 / 42.5
     - 742.7 / 37.7
   * - ``u_tile_1_2``
     - 640.4 / 56.0
     - 640.3 / 54.7
     - 594.7 / 61.3
     - 742.6 / 42.5
     - 742.7 / 37.7
   * - ``u_tile_1_3``
     - 640.4 / 56.0
     - 640.3 / 54.7
     - 594.7 / 61.3
     - 742.6 / 42.5
     - 742.7 / 37.6
   * - ``u_tile_2_0``
     - 640.4 / 56.0
     - 640.3 / 54.6
     - 594.7 / 61.2
     - 742.6 / 42.5
     - 742.6 / 37.6
   * - ``u_tile_2_1``
     - 640.4 / 56.0
     - 640.3 / 54.7
     - 594.7 / 61.3
     - 742.6 / 42.5
     - 742.7 / 37.7
   * - ``u_tile_2_2``
     - 640.5 / 56.0
     - 640.3 / 54.7
     - 594.7 / 61.3
     - 742.6 / 42.5
     - 742.7 / 37.7
   * - ``u_tile_2_3``
     - 640.4 / 56.0
     - 640.3 / 54.7
     - 594.7 / 61.3
     - 742.6 / 42.5
     - 742.7 / 37.6
   * - ``u_tile_3_0``
     - 640.4 / 56.0
     - 640.3 / 54.6
     - 594.7 / 61.2
     - 742.6 / 42.5
     - 742.7 / 37.6
   * - ``u_tile_3_1``
     - 640.4 / 56.0
     - 640.3 / 54.7
     - 594.7 / 61.3
     - 742.6 / 42.5
     - 742.7 / 37.7
   * - ``u_tile_3_2``
     - 640.4 / 56.0
     - 640.3 / 54.6
     - 594.7 / 61.3
     - 742.6 / 42.5
     - 742.7 / 37.7
   * - ``u_tile_3_3``
     - 640.4 / 56.0
     - 640.3 / 54.6
     - 594.7 / 61.3
     - 742.6 / 42.5
     - 742.7 / 37.6

Power
-----

The macro's supply pins are its M9 straps, ``VDD`` and ``VSS``. The static
IR analysis assumes one bump per rail every 50 um in both directions on
M9, centred on the die, which chip integration must confirm. The feed
points of the analysis are listed in the top's sign-off configuration,
written by ``make bump-sources``. The drop budget is 1% inside a tile and
2% from the bumps to the tile pins. Sign-off reads 0.31% in the tile and
1.33% in the top, worst at the w-term table (``make signoff`` run of
commit dd92221).

The power at the bench's sustained workload is 155.5 mW at the typical
corner, by sign-off's power check with the bench's activity, with each
256x128 SRAM at 3 mW and the 256x64 SRAM at 1.5 mW as the specification
assumes.

Timing models
-------------

The Liberty views are written at the slow (SS, 0.63 V, 100 C), typical
and fast corners, each in a session with only its own corner loaded. The
kit's SRAM models are typical only. Sign-off times every path through an
SRAM at every corner from that model with a 10% derate, so the slacks of
those paths, and the SRAMs' clock-to-output inside the macro's views, are
estimates.

Resets and test
---------------

``rst_n`` and ``cfg_rst_n`` may be asserted asynchronously and must be
released while their clock runs. Each acts on its own domain alone. The
ports of a domain stay live until it enters reset at the second rising
edge of its clock after the reset port falls, so at those two edges a word
can still be taken or offered, and the ``cfg_ack`` of an access in flight
still given. From then until the fourth rising edge after the port rises,
``in_ready``, ``out_valid`` or ``cfg_ack`` of that domain stays low
(interface specification, section Resets). For test, ``scan_mode``
bypasses both reset synchronizers, so the tester controls reset, and
``scan_en`` selects shift and opens every clock gate. Shift runs at
100 MHz on both clocks. Ten chains leave the macro: chains 0 to 7 run
through two tiles each, chain 8 holds the top's ``clk`` flops and chain 9
its ``cfg_clk`` flops.

Release 1.1
-----------

Release 1.1 adds the read-only register ``OUTPUT_STALLS`` at word address
``0x008`` (see the interface specification, section Register port). It
was made as an ECO on the routed top of release 1.0, and the tile is the
same. For chip integration:

- The LEF is the same as release 1.0's, pin for pin and shape for shape,
  so the macro's place, pins and routing blockages do not change
  (``make eco1-views-check`` compares them).
- The Liberty views have the same pins and arcs. The values that move by
  more than 1 ps are listed below, from that comparison. The hold
  requirement of ``out_ready`` grows because the port now also feeds the
  counter's enable. The clock-to-output of ``out_valid`` and ``in_ready``
  and the minimum period grow because the leaf of the clock tree that
  takes the 16 new flops drives them later. The cell area grows by
  18.6 um2.
- Scan chain 8 holds 3,414 flops, 16 more than in release 1.0. The other
  chains are unchanged, so a test program written for release 1.0 must
  be regenerated for chain 8.
- Software reads ``0x008`` as a counter. In release 1.0 a read there
  completed with ``cfg_error``.

.. list-table:: Liberty of release 1.1 against release 1.0, largest change of each table (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arc
     - Slow
     - Typical
     - Fast
   * - ``out_ready`` hold, rising ``clk``
     - +20.7
     - +13.1
     - +13.3
   * - ``out_ready`` setup, rising ``clk``
     - +3.4
     - +2.4
     - +1.7
   * - ``clk`` to ``out_valid``, late
     - +15.2
     - +11.3
     - +8.4
   * - ``clk`` to ``out_valid``, early
     - +6.2
     - +4.3
     - +3.6
   * - ``clk`` to ``in_ready``, late
     - +13.3
     - +10.4
     - +7.7
   * - minimum period of ``clk``
     - +7.8
     - +5.4
     - +3.6

The figures come from ``make eco1-views-compare`` on the views of the
``make signoff`` run of release 1.1, which lists every table that moves
by more than 1 ps (twelve or thirteen a corner, each listed with its
sign), and every one of them is an increase. Sign-off
times the block's ports against the same budgets as in release 1.0, and
they pass.

Release 1.2
-----------

Release 1.2 is a speed grade of release 1.1 for ``clk`` at 893 ps
(1.1198 GHz), with the same function, ``OUTPUT_STALLS`` included. Both
levels were laid out again. For chip integration:

- The LEF of the block and of the tile are release 1.0's, byte for byte,
  so the macro's outline, pins, pin order and routing blockages do not
  change (``make g1120-views-check`` compares them).
- The Liberty views have the same pins and arcs as release 1.0's, and
  their values differ, since the block is a new layout. The port budgets
  outside the block are the same in picoseconds (380 ps on the ``in_``
  link, 470 ps on the ``out_`` link, 2.25 ns on the register port), and
  sign-off times the ports against them at 893 ps.
- Workload power at the typical corner is 165.2 mW, against 155.5 mW for
  release 1.1, almost all of it the higher clock. The worst static drop
  from the assumed bumps is 1.38% at the w-term table's supply pins, and
  0.32% inside a tile.
- The scan chains have the lengths of release 1.1 (chains 0 to 7 of 7,338
  flops through two tiles each, chain 8 of 3,414, chain 9 of 86 on
  ``cfg_clk``), but the grade's flops are stitched again by their places,
  so a test program must be generated for each grade.
- Scan shift and ``cfg_clk`` keep their rates.

.. list-table:: Liberty of release 1.2 against release 1.0, range of change by port group (ps)
   :header-rows: 1
   :widths: 36 32 32

   * - Arc
     - Slow
     - Fast
   * - ``in_data`` setup, rising ``clk``
     - -112.9 to -7.2
     - -54.6 to -3.9
   * - ``in_data`` hold, rising ``clk``
     - +12.7 to +91.9
     - +8.6 to +47.4
   * - ``in_valid`` setup / hold
     - -144.8 to -131.4 / +40.4 to +80.2
     - -66.0 to -52.7 / +15.9 to +39.0
   * - ``out_ready`` setup / hold
     - -142.8 to -120.8 / +61.3 to +75.2
     - -65.9 to -53.0 / +25.7 to +34.7
   * - ``clk`` to ``out_valid``, late
     - -130.6 to -104.8
     - -53.4 to -49.0
   * - ``clk`` to ``out_data``, late
     - +7.8 to +21.6
     - +5.7 to +12.0
   * - ``clk`` to ``in_ready``, late
     - -54.5 to -45.5
     - -35.0 to -33.6
   * - minimum period of ``clk``
     - -83.6
     - -10.7
   * - ``cfg_clk`` to ``cfg_ack`` and ``cfg_error``, late
     - +87.9 to +88.6
     - +41.4 to +43.3

The inputs of the ``in_`` link and ``out_ready`` reach their registers
sooner than in release 1.0, so their setup requirement falls and their
hold requirement rises by as much. A driver that meets release 1.0's hold
at the pins may need up to 92 ps more hold on ``in_data`` at the slow
corner. The figures come from ``scripts/compare_views.py`` on the views
of release 1.0 and of the grade built in the same folder, listed by port
group.

Release 1.3
-----------

Release 1.3 is release 1.2 (``clk`` at 893 ps, ``OUTPUT_STALLS``
included) laid out again at both levels with spare cells, as the base
for later metal-only fixes. For chip integration:

- The LEF of the block and of the tile are release 1.0's, byte for byte
  (``make spare-views-check`` compares them). The Liberty views have
  release 1.0's pins and arcs; their values are those of a new layout.
- Spares by level and place. Each group holds 2 INVx2, 2 NAND2x1,
  2 NOR2x1, AOI21x1, OAI21x1, 2 AO22x1 (one of them, with an inverter,
  the multiplexer that the kit lacks), XOR2x2, BUFx6f, hold buffers
  (HB2xp67 and HB4xp67 in the tile, and HB1xp67 at the top), one SDFHx1
  on ``clk``, near the register block one more SDFHx1 on ``cfg_clk``, and
  a TIELOx1 and a TIEHIx1 that hold its unused inputs. Cells are named
  ``spare_g<NN>_<kind>_<i>``.

  - Tile: nine groups on a three by three grid at x = 9.84, 27.35 and
    44.86 um and y = 12.06, 34.02 and 55.98 um, 153 cells, 17.06 um2,
    in each of the sixteen tile instances.
  - Top: sixteen groups on the spine strip's centre line (x = 155.39 um),
    eleven at 27.3 um pitch from y = 15.82 um and five more between the
    southern six; groups 01 to 06 (y up to 84.12 um) also hold a
    ``cfg_clk`` flop. 294 cells, 33.4 um2.

- Scan chains with the spare flops: the tile's two chains hold 1,839
  flops each (3 and 6 spares), so chains 0 to 7 through two tiles hold
  7,356 flops; chain 8 holds 3,430 (16 spares) and chain 9 holds 92 on
  ``cfg_clk`` (6 spares). The flops are stitched by their places, so a
  test program must be generated for this release.
- What a metal-only fix on this base must keep: every cell, its master
  and its place (the base layers), the tie cells on every spare input
  that the fix does not use, the clock tree and its sinks, the spare
  flops' clock, scan enable and chain connections (a fix rewires only a
  spare flop's functional data input and taps its output), release
  1.0's pins and outline, and the hold at the SRAM inputs (about 50 ps
  at every corner), met with the group's hold buffers. Figures for fixes
  of the planned kinds are in the specification, section Release 1.3.

Release 1.4
-----------

Release 1.4 is release 1.3 with two new ``STATUS`` fields, made in metal
alone on release 1.3's routed top. Every cell, its master and its place,
fill included, is release 1.3's, and the tile is release 1.3's spare tile
as it stands. For chip integration:

- Software reads ``STATUS[31:28]``, the metal revision: 1 in release 1.4,
  0 in releases 1.0 to 1.3. ``STATUS[3]`` (output stalled) is set by every
  ``clk`` edge at which the output link stalls and cleared by the read that
  returns it, so a poll of ``STATUS`` tells whether the visibility
  consumer held the link since the last poll, also after ``OUTPUT_STALLS``
  has stopped at 65,535. A configuration reset that abandons a ``STATUS``
  read after the compute domain answered it loses that read's report;
  ``OUTPUT_STALLS`` still counts those stalls. The interface specification,
  section Register port, gives both fields.
- Masks that change against release 1.3: M1, V1, M2, V2, M3, V3, M4, V4
  and M5. V5 and every layer above it (M6, V6, M7, V7, M8, V8, M9) and
  every base layer (well, active, gate, the threshold and cut layers, V0)
  are release 1.3's. The list comes from ``make mask-list``, a layer by
  layer comparison of the two GDS files; the same comparison fails
  release 1.2's top against release 1.3's on its base layers
  (``make mask-list-fail``).
- The LEF of the block is release 1.0's, byte for byte, and the Liberty
  views have release 1.0's pins and arcs (``make eco2-views-check``).
- Scan chains are release 1.3's: chain 8 holds 3,430 flops, among them
  the spare flop that now holds ``STATUS[3]`` (``spare_g02_ff_clk_1``), in
  its place; a test program for release 1.3 applies unchanged, with that
  flop's captured value now a function of the design.
- Spares used: eleven gates and one flop in groups 01 to 03, listed in
  the specification, section Release 1.4. What remains for a later fix:

  .. list-table::
     :header-rows: 1
     :widths: 16 84

     * - Group
       - Free spares
     * - 01
       - INV, 2 NAND2, 2 NOR2, OAI21, AO22, XOR2, BUFx6f, 3 hold buffers,
         the ``clk`` and ``cfg_clk`` flops
     * - 02
       - INV, 2 NAND2, AOI21, OAI21, AO22, XOR2, BUFx6f, 3 hold buffers,
         the ``cfg_clk`` flop
     * - 03
       - INV, NAND2, NOR2, AOI21, OAI21, 2 AO22, XOR2, BUFx6f, 3 hold
         buffers, the ``clk`` and ``cfg_clk`` flops
     * - 04 to 16
       - every spare, as in release 1.3

Release 1.5
-----------

Release 1.5 is release 1.4 with the output shift kept in the input link's
skid buffer: a pass command that waits there after its transfer keeps the
shift that ``CONTROL`` held at its transfer (interface specification,
section Input link words). In releases 1.0 to 1.4 such a command took the
shift that ``CONTROL`` held when it left the buffer, so a ``CONTROL``
write while a command waited behind a coefficient word for a busy slot, or
as a seventeenth pass, could round that pass with the new shift. On those
dies, write ``CONTROL`` only while no pass command is in flight. The change
is made in metal alone on release 1.4's routed top, and the tile is
release 1.3's spare tile as it stands. For chip integration:

- ``STATUS[31:28]`` reads 2.
- Masks that change against release 1.4: M1 to M7 and V1 to V6. V7, M8,
  V8, M9 and every base layer are release 1.4's (``make eco3-mask-list``).
- The LEF of the block is release 1.0's, byte for byte, and the Liberty
  views have release 1.0's pins and arcs (``make eco3-views-check``).
- Scan chains are release 1.4's: chain 8 holds the eight spare flops that
  now hold the shifts, in their places. The captured values of those
  flops, of the queue's shift registers and of ``STATUS[28]`` and
  ``[29]``'s response bits change, so a test program must be simulated
  again on release 1.5's netlist.
- Spares used by releases 1.4 and 1.5, listed in the specification,
  sections Release 1.4 and Release 1.5. What remains for a later fix:

  .. list-table::
     :header-rows: 1
     :widths: 16 84

     * - Group
       - Free spares
     * - 01
       - INV, 2 NAND2, 2 NOR2, OAI21, AO22, XOR2, BUFx6f, 3 hold buffers,
         the ``clk`` and ``cfg_clk`` flops
     * - 02
       - INV, 2 NAND2, AOI21, OAI21, AO22, XOR2, BUFx6f, 3 hold buffers,
         the ``cfg_clk`` flop
     * - 03
       - INV, NAND2, NOR2, AOI21, OAI21, 2 AO22, XOR2, BUFx6f, 3 hold
         buffers, the ``clk`` and ``cfg_clk`` flops
     * - 04 to 06
       - every spare but the BUFx6f, the ``clk`` and ``cfg_clk`` flops
         included
     * - 07
       - every spare but the BUFx6f, the ``clk`` flop included
     * - 08
       - every spare
     * - 09 to 12
       - INV, 2 NAND2, 2 NOR2, AOI21, OAI21, XOR2, BUFx6f, 3 hold buffers
     * - 13 and 16
       - INV, 2 NAND2, 2 NOR2, AOI21, OAI21, AO22, XOR2, BUFx6f, 3 hold
         buffers
     * - 14 and 15
       - INV, 2 NAND2, 2 NOR2, AOI21, OAI21, AO22, XOR2, 3 hold buffers
