Tile floorplan and placement
============================

.. image:: placed.png

The placed tile at six channels. The pin band is the short strip at the
top of the east edge.

Outline
-------

The outline comes from the synthesized area of 1,995.4 um2 at the 58%
starting utilization, with the plan's aspect of 0.77 (taller than wide),
rounded to whole sites (0.054 um) and rows (0.27 um).

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - core
     - 51.408 x 66.960 um (952 sites, 248 rows), 3,442.3 um2
   * - die
     - 53.568 x 69.120 um, with a margin of 1.08 um all round
   * - synthesized area over the core
     - 57.97%
   * - placed cells over the core (scan flops, buffers and taps)
     - 68.5%

Every port (210) sits in one band of the east edge, from 68.04 um down to
55.89 um, alternating M4 and M6 tracks and skipping the M6 supply straps.
``clk`` is in the middle of the band, at 61.98 um. The supply grid has
M1 and M2 rails, and an M5 and an M6 strap for each net every 5.4 um. The
M6 straps are the supply pins.

Results
-------

The flow ran to detailed placement on 8 threads. Timing is setup at the
slow corner with the functional constraints (scan flops and clock gates in
place, 5% derates, 28 ps uncertainty, ideal clock, placement wires).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after placement
     - 12,268 (11,799 logic), 3,669 scan flops, 36 clock gates
   * - SLVT share
     - 5.86%
   * - WNS, TNS
     - +12.2 ps, 0
   * - scan chains
     - 1,834 and 1,835 flops
   * - time from RTL to the placed DEF, checks, equivalence and early sign-off
     - 1 min 43 s (synthesis 4 s, flow 35 s, equivalence 35 s, early sign-off 50 s)

Seventeen of the twenty worst endpoints lie in the two complex multipliers
and three in the phase unit. The worst path runs from
``multiplier[0].cmul.real_sine[2]`` to ``multiplier[0].cmul.product_imag[16]``
through the 27-bit sum of two products and the rounding constant, whose
carry takes 16 gates (860 ps of the 915 ps available). The paths from the
operand registers to the product registers follow at +23 ps. No RTL change
is needed at this stage.

Equivalence and early sign-off
------------------------------

The placed netlist, with its two chains stitched, was proved equal to the
RTL with ``scan_en`` held at 0 and the scan outputs left out of both::

    Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0

The early sign-off run on the placed DEF passed every item that it runs,
in both modes and at both corners::

    PASS  placement    2 of 2 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          20 of 20 items passed
    SIGNOFF PARTIAL dgr_tile (not signed off): 5 passed

Barred cells in the floorplan
-----------------------------

The first placement at six channels had 1,025 cells of the platform's
barred ``*xp*`` sizes. The floorplan step repairs timing before any step
has read ``DONT_USE_CELLS``, and sized 1,520 cells down to them. The list is
now set in a hook ahead of the floorplan.

.. list-table::
   :header-rows: 1

   * - Run
     - Barred cells
     - SLVT share
     - WNS
   * - before
     - 1,025
     - 7.42%
     - +23.0 ps
   * - after
     - 0
     - 5.86%
     - +12.2 ps

Outline and channel count
-------------------------

While the outline was still sized for four channels (47.682 x 62.1 um), the
package moved to six and the next run placed the larger netlist in it. The
floorplan check failed on utilization (67.39% of the core for the
synthesized area), which is how the change was seen. The outline was then
derived again as above.

Beyond placement
----------------

A trial through the clock tree and global routing, with the constraints
read again after the tree, gave +18.0 ps after the tree and +10.8 ps at
global routing, 706 hold buffers (most on tile bus inputs, whose minimum
input delay is 0, and on scan inputs), 71.2% utilization and no routing
overflow. These stages are not yet part of the tile's flow targets.

Not checked
-----------

Hold, clock insertion and skew need the clock tree. Static IR drop, the
accumulator file's per-port slack and area, and every routed check wait for
a routed tile. The views in ``build/dgr_tile/views`` rest on the placed
tile with an ideal clock, so they serve the top's floorplan and placement
only.
