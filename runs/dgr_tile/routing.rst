First full pass of the tile
===========================

.. image:: routed.png

The tile ran from the synthesized netlist to GDS on 8 threads, on the
outline of ``outline.rst`` with its pins on M4, and the whole sign-off run
passed::

    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS dgr_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The stages after placement are the clock tree (with the constraints read
again and timing repaired in the hook after it), global route with its
repair, detailed route, filler cells, the final report with extraction,
and the GDS merge. ``make tile-final`` builds them and ``make tile-views``
writes the LEF and the slow and fast Liberty of the routed tile.

Clock tree
----------

The tree builder took RVT buffers unless told otherwise. The deepest
branches are the gated ones, where the RTL's ICGx1 drives its entry through
two more levels, and every other branch is padded to match them. A list of
SLVT buffers shortened each level. The tree adds 181 cells, and SLVT
comes to 10.1% of the routed cells.

.. list-table::
   :header-rows: 1

   * - Buffers
     - Latency after the tree (ps, slow)
     - Skew (ps)
     - Hold buffers after the tree
   * - RVT (builder's choice)
     - 203 to 244
     - 41
     - 549
   * - LVT
     - 180 to 199
     - 19
     - 172
   * - SLVT
     - 157 to 172
     - 15
     - 122

A slew aim of 55 ps saved another 4 ps of latency and was not kept, since
sign-off holds the clock slew to 60 ps at the typical corner.

Routed, the clock report gives these late arrivals at the register clock
pins, with the constraints' 5% derate (``make tile-clock``)::

    corner  registers      min     mean      max   spread
    slow         3669    152.5    159.0    166.6     14.1
    fast         3669     89.8     95.9    100.2     10.5

Sign-off reads a clock latency of 144 ps at the slow corner and 88 ps at
the fast one, and 11.3 ps of skew.

Hold at the tile bus
--------------------

The tile bus inputs had a least input delay of 0. A row register in the
spine drives them on the same balanced clock, so the earliest arrival is
that register's clock-to-output at the fast corner, 22 ps for the kit's
fastest flop with its smallest load, 21 ps with the early derate. The
constraints now give 20 ps, and the sign-off configuration allows it. Both
runs below start from the same placement and tree.

.. list-table::
   :header-rows: 1

   * - Least bus input delay
     - Hold buffers after the tree
     - After global route
     - Total
   * - 0 ps
     - 361
     - 140
     - 501
   * - 20 ps
     - 145
     - 200
     - 345

Of the 345 hold buffers in the routed tile, 154 sit between the bus input
buffers and the input registers, where the 8 ps hold margin binds, and 185
on scan shift paths from one flop's QN to the next flop's SI. The chains
are stitched by location before the tree, so neighbours on a chain can
hang on different leaves. The margin stays, because flat timing of the top
reads hold inside a block 4 to 6 ps worse than the block alone.

Routing
-------

Global route left no overflow. The busiest layer is M4, which also carries
the pins::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Congestion
    M4         95041    36506      38.41%             0 /  0 /  0
    Total     440663   125008      28.37%             0 /  0 /  0

Detailed route ended with no violation and the tile needed no ECO.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - outline
     - 44.226 x 83.970 um, core 42.066 x 81.810 um
   * - setup, functional (slow, typical, fast)
     - +39.6, +262.9, +309.0 ps
   * - setup, shift (slow)
     - +5,703 ps
   * - hold, both modes (fast, typical, slow)
     - +8.3, +12.1, +16.0 ps
   * - hold buffers
     - 345
   * - utilization after routing
     - 70.3% (cells and taps over the core)
   * - routed wire
     - 71,830 um
   * - DRC
     - 0 router markers, 0 judged rule violations
   * - static drop
     - 0.23% (1.6 mV) at the workload's 6.65 mW
   * - SLVT share
     - 10.1% (1,283 of 12,740 cells)

Accumulator file
----------------

Worst slack into each port's registers (``make tile-accfile``). Read
ports 0 and 1 end at ``read_value``, read port 2 at ``drain_value``, and
write port p at the data and gate enable pins of the entries of parity p.

.. list-table::
   :header-rows: 1

   * - Port
     - Setup, slow (ps)
     - Hold, slow (ps)
     - Setup, fast (ps)
     - Hold, fast (ps)
   * - read 0
     - +276.8
     - +123.9
     - +597.2
     - +48.2
   * - read 1
     - +277.2
     - +120.4
     - +597.1
     - +46.0
   * - read 2
     - +219.0
     - +140.2
     - +577.3
     - +56.0
   * - write 0
     - +544.9
     - +98.2
     - +734.3
     - +43.0
   * - write 1
     - +544.2
     - +87.3
     - +734.2
     - +37.6

The file's registers, clock gates and the logic that feeds them take
803.1 um2 in 3,444 cells, 33.5% of the tile's cell area. The netlist is
flat, so the logic is found as the cones into those registers, back to the
nearest register or port. The file's ports are not the tile's worst paths,
which run through the complex multipliers.

Run times
---------

Each stage in seconds of wall time, on 8 threads. The whole flow from the
netlist to GDS, with its reports, takes about a minute and a half, most of
it in reading the libraries at each step.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Placement
     - Clock tree
     - Global route
     - Detailed route
     - Fill
     - Final report
     - GDS
     - Sign-off
   * - 5.4
     - 10.3
     - 6.4
     - 4.1
     - 2.7
     - 0.7
     - 1.9
     - 3.8
     - 561

Not checked
-----------

Flat timing with the top is left to the top, which reads the views written
here. Scan chains are not reordered after the tree.
