Tile outline from the SRAM stack
================================

The first outline (53.568 x 69.120 um) was typed into the flow's settings
from the synthesized area and an aspect ratio. At the top it left a channel
of 34 um between tile rows 1 and 2, since those rows stand beside the two
stacked subgrid macros sg1 and sg2. The specification allows 12 um for a
plain channel between tiles.

Derivation
----------

``flow/dgr_tile/outline.py`` now derives the outline and writes it into
``build/dgr_tile/outline.mk``, which the flow's settings include. It reads
the height of ``fakeram_256x128`` (84.0 um) and the site (0.054 x 0.27 um)
from the platform's LEF files, and the area from the synthesis results.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - Value
   * - least tile height
     - (2 x 84.0 + 2 x 2.16 - 12) / 2, rows 1 and 2 beside sg1 and sg2
     - 80.16 um
   * - greatest tile height
     - 84.0 + 2 x 2.16, row 0 beside sg0
     - 88.32 um
   * - tile height
     - largest multiple of the row height not above the macro
     - 83.97 um (311 rows)
   * - core height
     - 1.08 um margin at each edge
     - 81.81 um (303 rows)
   * - core width
     - 1,995.36 um2 / 0.58 / 81.81 um, up to whole sites
     - 42.066 um (779 sites)
   * - tile width
     - core width and both margins
     - 44.226 um
   * - channel between rows 1 and 2
     - 172.32 - 2 x 83.97
     - 4.38 um

The synthesized area is 57.98% of the new core (3,441.4 um2). The height
stays at or below the macro, so that a tile row never reaches past the
macro beside it.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Pins
     - WNS placed, slow
   * - before
     - 53.568 x 69.120
     - M4 and M6, band 12.1 um
     - +12.2 ps
   * - new outline
     - 44.226 x 83.970
     - M4 and M6, band 12.1 um
     - +21.9 ps
   * - bus hold constraint of 20 ps
     - 44.226 x 83.970
     - M4 and M6, band 12.1 um
     - +27.9 ps
   * - pins on M4 only
     - 44.226 x 83.970
     - M4, band 20.1 um
     - +8.7 ps

The pins later moved to M4 alone, on every second track, because the top
flips rows 0 and 2 and no tile origin then puts both M4 and M6 pins on the
top's tracks. The band grew to 20.06 um (210 pins 0.096 um apart), and the
floorplan check now allows 20.2 um. The worst placed path runs from
``phase_unit.w_high_product[1]`` to ``phase_unit.phase[9]``. Cells fill
68.5% of the core after placement (scan flops, buffers and taps).

The floorplan check passes on the new outline::

    PASS  utilization        synthesized 1995.4 um2 is 57.98% of the core, target 58 +- 1%
    PASS  pin band           62.80 to 82.86 um, 20.06 um long (at most 20.2), 1.11 um below the north edge (at most 2.0)
    PASS  clock pin          clk at 72.88 um, +0.05 um from the middle of the band

It still fails on the old outline (die, core and 2,695 cells outside the
core), on settings without the outline include (exit 2) and on a band limit
of 20 um. ``outline.py`` fails on synthesis results without an area line
and on a platform without the macro's LEF.
