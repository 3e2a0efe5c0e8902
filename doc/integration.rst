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
     - ``dgr_top.lef``, the abstract: outline, signal pins on M5,
       obstructions on M1 to M9, supply pins ``VDD`` and ``VSS`` on the M9
       straps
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
     - 147.7 ps
     - 156.1 ps
     - 165.3 ps
     - 17.6 ps
   * - fast
     - 87.9 ps
     - 92.8 ps
     - 98.1 ps
     - 10.2 ps

These figures are from the tile's own run (``make tile-reports``, commit
5a3b97e). In the block, flat timing of the routed top and tiles
(``runs/dgr_top/balanced_columns.rst``, the same commit) gives these
arrivals from the ``clk`` pin, late arrivals with the 5% derate:

.. list-table:: Block insertion delay
   :header-rows: 1

   * - Group
     - Slow
     - Fast
   * - top registers
     - 260.6 to 274.1 ps
     - 165.5 to 176.4 ps
   * - SRAMs
     - 271.9 to 285.7 ps
     - 173.8 to 183.2 ps
   * - tile flops
     - 278.4 to 308.8 ps
     - 179.2 to 204.8 ps
   * - whole compute domain, skew
     - 48.2 ps
     - 39.3 ps

``make top-insertion`` writes the same table for each of the sixteen tile
instances at both corners.

The port budgets of the constraints count from the mean clock arrival of
the top's own registers, which the hand-off constraints give as a
reference pin.

Power
-----

The macro's supply pins are its M9 straps. The static IR analysis assumes
one bump per rail every 50 um in both directions on M9, which chip
integration must confirm. The feed points of the analysis are listed in
the top's sign-off configuration, written by ``make bump-sources``. The drop budget is 1% inside a tile and 2% from
the bumps to the tile pins.

Resets and test
---------------

``rst_n`` and ``cfg_rst_n`` may be asserted asynchronously and must be
released while their clock runs. For test, ``scan_mode`` bypasses both
reset synchronizers and ``scan_en`` selects shift. Ten chains leave the
macro: chains 0 to 7 run through two tiles each, chain 8 holds the top's
``clk`` flops and chain 9 its ``cfg_clk`` flops.
