First full pass of the top
==========================

.. image:: routed.png

The top ran from its synthesized netlist to GDS on 8 threads with the routed
tile, on the floorplan of ``placement.rst``. The picture shows the tile
buses leaving the spine through the SRAM column gaps and channels A and C.
``make top-final`` builds every stage, with the sixteen tile instances'
GDS merged in, in seven minutes (final run):

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - floorplan, macros, taps, power grid, scan swap
     - 1 min 15 s
   * - global and detailed placement, scan stitch, placed reports
     - 2 min 18 s
   * - clock tree with its repair
     - 36 s
   * - global route with its repair
     - 34 s
   * - detailed route and routing ECO
     - 27 s
   * - filler cells, final report with extraction
     - 1 min 22 s
   * - GDS merge
     - 27 s

Clock tree
----------

The clock pin sits on the south edge in the middle of the strip, and the
tree is built by the router's tree builder from it. The builder reads each
tile's insertion delay from the ``max_clock_tree_path`` arcs of the tile's
Liberty and starts the tiles' branches that much earlier, so the tiles'
clock pins are clocked about 100 ps (slow) before the top's registers.
Before the tree, ``flow/dgr_top/pre_cts.tcl`` takes the seven SRAM clock
pins off the net, and ``post_cts.tcl`` hangs each on the leaf of the nearest
top register whose clock comes through buffers alone (5.5 to 20.3 um away),
so the SRAMs see a register's arrival and no gated clock. The tree uses
SLVT buffers, as the tile's own tree does, so that the trunk and the tiles'
trees scale alike between corners. The constraints are read again after the
tree, from ``constraints/dgr_top_common.sdc``, which leaves ``scan_en`` and
the resets' hold checks free so that shift paths and the reset bypass get
hold repair.

Insertion delay and skew, from the clock pin to every flop of ``clk``, tiles
included, by flat timing of the routed top and tiles
(``make top-insertion``, late arrivals with the 5% derate, ps):

Insertion delay and skew, from the clock pin to every flop of ``clk``, tiles
included, by flat timing of the routed top and tiles (``make top-insertion``,
late arrivals with the 5% derate). These figures were read on the first
routed run (SRAMs still on the leaves, sg1 abutting sg2), and the sessions
were not repeated on the final database:

.. list-table::
   :header-rows: 1

   * - Group
     - Slow min / mean / max (ps)
     - Fast min / mean / max (ps)
   * - top registers (3,400)
     - 252.9 / 258.1 / 282.2
     - 157.9 / 168.0 / 186.9
   * - SRAMs (7)
     - 271.4 / 281.5 / 290.7
     - 172.4 / 183.1 / 195.0
   * - each tile (3,669 flops), earliest tile
     - 277.5 / 284.1 / 291.7 (u_tile_2_2)
     - 172.9 / 179.1 / 183.4 (u_tile_2_2)
   * - each tile, latest tile
     - 306.2 / 312.8 / 320.4 (u_tile_0_1)
     - 202.9 / 209.0 / 213.3 (u_tile_0_0)
   * - spread inside one tile
     - 14.2
     - 10.4
   * - compute domain
     - insertion 320.4, skew 67.5
     - insertion 213.3, skew 55.3

Both corners meet the specification's 595 ps and 100 ps. The tiles' flops
arrive 30 to 50 ps after the top's own, since the builder balances against
the ``max_clock_tree_path`` of the tile's Liberty (110 to 153 ps slow),
which is below the tile's own measured 159 ps.

Routing
-------

Global route ends with no overflow (see ``placement.rst`` for the layer
adjustment and the crossings). Detailed routing ends with no marker::

    [INFO DRT-0199]   Number of violations = 0.

The routing ECO of this pass repaired router markers on the routed
database before fill. It found none, and the marker it was written for had
needed a floorplan change. The second pass replaced it with a hold ECO
(``signoff.rst``).

Repair
------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup endpoints repaired
     - Buffers
     - Hold buffers
   * - after the clock tree
     - 1
     - 352
     - 1,190
   * - after global route
     - 0
     - 122 for slew and length on 115 nets
     - 405

Most hold buffers sit on scan shift paths: the chains are stitched by
location before the tree, so neighbours on a chain can hang on different
leaves, and the tiles' outputs (``scan_out`` of one tile into ``scan_in``
of the next) reach the next tile well before its internal clock.

Power grid
----------

With M8 and M9 straps of 1.6 um every 21.6 um per rail, sign-off read a
static drop over the top of 2.06% on VDD and 2.78% on VSS at 156 mW, worst
over row 0::

    fail drop/VDD: 2.0586 % (at most 2), 14.4 mV at u_tile_0_2 (194.849, 328.764)
    fail drop/VSS: 2.7787 % (at most 2), 19.5 mV at u_tile_0_0 (23.193, 329.148)

M8 and M9 are now 2.0 um wide (the kit's widest) every 10.8 um per rail.

With these straps sign-off read 0.87% on VDD and 0.81% on VSS (6.1 mV), at
the workload's 155.9 mW with the bump assumption of ``signoff/dgr_top.toml``.

Timing
------

Flat timing of the routed top with every tile instance's netlist and
parasitics (``make top-flat-timing``, one corner and mode a session, ps),
read on the run before the last two flow changes (slew margin, chain end,
the shift-mode reset exception):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - func
     - slow
     - +34.6
     - 0
     - +15.4
     - 0
   * - func
     - fast
     - +210.2
     - 0
     - +8.0
     - 0
   * - shift
     - slow
     - +5,346.7
     - 0
     - -33.6
     - -111.6
   * - shift
     - fast
     - +5,655.8
     - 0
     - -18.6
     - -67.7

The shift-mode misses are removal at the bypassed reset synchronizers'
asynchronous pins, which the shift constraints now except with their reason.

Sign-off
--------

The whole run on the final floorplan (before the SRAM clock buffers) gave::

    FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 62.371 ps (at most 60), u_broadcast.row_ctrl[27]$_DFF_P_/CLK; 66 of 3488 pins over
    PASS  drc          3 of 3 items passed, 1809 s
    SIGNOFF FAIL dgr_top (not signed off): 28 passed; failed: clocks

Setup slack was +52.3 ps (slow, func), hold +0.4 ps (fast, shift) and +6.2 ps
(fast, func), clock skew at the top's registers 28.1 ps, port skew 20.2 ps,
no DRC marker beyond the stock rules' 166,605, no router marker, LVS clean,
and the workload ran at 105.2 cycles a visibility. Its figures are in
``runs/signoff.csv``.

The failing leaves were those that ``post_cts.tcl`` had also given an SRAM
clock pin (``clknet_leaf_35_clk`` drives 30 registers and ``u_sg1``, 9.6 um
away). Each SRAM now gets a copy of the leaf buffer of its own, fed from that
leaf buffer's input. The flow ran to GDS with it (detailed route clean), but
neither sign-off nor the flat sessions were run again on that database, so
the item stands in ``signoff/pending``.

Not checked
-----------

Sign-off of the final database (SRAM clock buffers), flat timing and
insertion delay on it, and the typical-corner clock slew after the change.
These were run in the second pass (``signoff.rst``).
