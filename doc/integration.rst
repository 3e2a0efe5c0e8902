Integration notes
=================

Conger-DGR is delivered as one hard macro, ``dgr_top``, with sixteen
instances of the hardened tile ``dgr_tile`` inside it. The chip places
eight such macros. This page lists what chip integration receives and what
it must provide.

Hand-off views
--------------

The views are built into ``build/`` by the flow (``make tile-final
tile-views top-final``). A make target that gathers them in one folder is
not written yet, and the top's own LEF and Liberty are not yet written.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - GDS
     - ``dgr_top`` with the tile GDS merged into its sixteen instances
   * - LEF
     - abstract of ``dgr_top``: outline, pins, obstructions on M1 to M7,
       supply pins on M9
   * - Liberty
     - timing view of ``dgr_top`` at the slow (SS, 0.63 V, 100 C) and fast
       corners, each written in its own session from constraints without a
       driving cell
   * - Netlist
     - the routed Verilog netlist of each level
   * - SPEF
     - extracted parasitics of each level at each corner
   * - SDC
     - ``constraints/dgr_top_func.sdc`` and ``constraints/dgr_top_shift.sdc``

Pins
----

The input link (``in_``) lies on the north edge over the spine, toward the
preparation partition. The output link, the register port, both clocks,
both resets and the scan ports lie on the south edge over the spine. The
port list and every register are given in the interface specification.

Clocks
------

``clk`` runs at 943 ps and ``cfg_clk`` at 5 ns, asynchronous to each
other. The insertion delay from the ``clk`` pin to any flop is held to
595 ps at both corners so that the preparation partition and the output
consumer can balance to it. Each tile contributes its own tree.

.. list-table:: Tile insertion delay (tile alone, routed)
   :header-rows: 1

   * - Corner
     - Minimum
     - Mean
     - Maximum
     - Spread
   * - slow
     - 152.5 ps
     - 159.0 ps
     - 166.6 ps
     - 14.1 ps
   * - fast
     - 89.8 ps
     - 95.9 ps
     - 100.2 ps
     - 10.5 ps

These figures are from the tile's own run (``runs/dgr_tile/routing.rst``).
In the block, flat timing of the first routed top (``runs/dgr_top/routing.rst``)
gives these arrivals from the ``clk`` pin, tiles included:

.. list-table:: Block insertion delay (first routed top)
   :header-rows: 1

   * - Group
     - Slow
     - Fast
   * - top registers
     - 252.9 to 282.2 ps
     - 157.9 to 186.9 ps
   * - SRAMs
     - 271.4 to 290.7 ps
     - 172.4 to 195.0 ps
   * - tile flops
     - 277.5 to 320.4 ps
     - 172.9 to 213.3 ps
   * - whole compute domain, skew
     - 67.5 ps
     - 55.3 ps

The SRAM clock buffers were changed after this run, so these figures are
to be measured again.

Power
-----

The macro's supply pins are its M9 straps. The static IR analysis assumes
one bump per rail every 50 um in both directions on M9, which chip
integration must confirm. The drop budget is 1% inside a tile and 2% from
the bumps to the tile pins.

Resets and test
---------------

``rst_n`` and ``cfg_rst_n`` may be asserted asynchronously and must be
released while their clock runs. For test, ``scan_mode`` bypasses both
reset synchronizers and ``scan_en`` selects shift. Ten chains leave the
macro: chains 0 to 7 run through two tiles each, chain 8 holds the top's
``clk`` flops and chain 9 its ``cfg_clk`` flops.
