Balanced SRAM columns: a near-square block
==========================================

.. image:: routed.png

The first layout was 268.866 x 375.3 um (aspect 1.40). The west SRAM
column stacked all four subgrid macros with two crossing gaps (375 um),
and the tile height was tied to that stack, so the tile was tall and
narrow and the block taller than wide. The floorplan now balances the two
columns (west ``sg0``, ``sg1``, ``sg2`` and the w-term table; east
``sg3``, the phase-increment table and the output buffer), takes the tile
height from the block height and the tile width from its area at 58%.
The specification (section Floorplan) derives every size. The block is
310.77 x 304.83 um (94,732 um2, aspect 1.019) and the tile 54.702 x
68.04 um (3,721.9 um2).

The tile buses now cross the SRAM columns on M6 over the macros. There is
no M6 or M7 strap in the spine, and the M5 straps over the macros are fed
by stacked vias from M5 to M8 at every M8 strap.

Placement and global route
--------------------------

The first trial of the new floorplan was judged at placement and global
route before any detailed route. The placed setup slack at the slow
corner was +78.9 ps. Global route overflowed by 10 on M2 and M4, all in
the 2.16 um gap between ``sg1`` and ``sg0`` at the pin edge of the west
column, where the router squeezed buses of rows 0 and 1 through the gap::

    comment: capacity:27 usage:30 congestion:3
    bbox = (137.9400, 216.6000) - (138.5100, 217.1700) on Layer -

M2 to M4 are now blocked in the one-halo gaps of a column, so the buses
cross on M6. The next global route had no overflow.

.. image:: congestion_m6.png

The M6 load per global-route cell of 0.57 um, from the router's guides
(``make top-congestion-map``, the run of commit 5a3b97e). Blue is under
50% of the free tracks, green under 70%, light orange under 85%, orange
up to 100%, red above. The crossing sits over the SRAM columns at the
height of channels A and C, where the pin bands face, and reaches 85 to
124% of the free tracks there. The rest of each column is light.

.. list-table:: Nets crossing each macro and channel (``make top-crossings``)
   :header-rows: 1

   * - Cut
     - Nets
     - Tracks
     - Use
   * - over ``sg0`` / ``sg1`` / ``sg2`` (west, M6)
     - 497 / 240 / 709
     - 1,312 each
     - 38% / 18% / 54%
   * - over ``sg3`` / output buffer (east, M6)
     - 479 / 480
     - 1,312 each
     - 37% / 37%
   * - channel A, west / east (M2, M4, M6)
     - 367 / 363
     - 746
     - 49%
   * - channel C, west / east (M2, M4, M6)
     - 378 / 361
     - 746
     - 51% / 48%

Route and sign-off
------------------

The first detailed route left three M4 spacing markers at the lowest pin
of ``sg0``, ``sg1`` and ``sg2``, against the new routing keep-outs. The
keep-outs now stop 1.08 um short of the pin edge, and the route ends with
no violation.

The first whole sign-off of the top then failed four checks:

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Check
     - Report
     - Cause and fix
   * - electrical
     - ``slew/func/SS: 4 pins over; worst load_slew7132/A 0.3888 ns (at most 0.32)``
     - Four result wires of tile ``u_tile_1_0``, 209 to 230 um long,
       driven by the tile's output buffers, which were sized for 10 fF.
       The tile's constraints now load every output with 50 fF.
   * - drc
     - ``M6.W.2: 1000`` and ``V6.S.1-2-3: 83440`` markers
     - The stacked vias' full cut arrays under the 2 um M8 straps made
       M6 pads 1.97 um tall and packed the V6 cuts. The stacks now have
       two rows of cuts at a 78 nm pitch.
   * - ir
     - ``power.sources: ['M9', 33.48, 330.65] lies on no wire of VDD``
     - The feed points were typed in for the old die. They are now
       written by ``scripts/bump_sources.py`` from the floorplan.
   * - levels
     - ``dgr_tile: no run of its own has judged this GDS``
     - The tile's GDS was written again after its own run. Not a fault
       of the design, and the build order of ``make signoff`` avoids it.

Short stacks also freed M6 over the columns (1.97 um pads under each M8
strap covered 62 of every 169 tracks), but the crossing near channels A
and C stays full.

After these fixes both levels pass the whole sign-off run::

    SIGNOFF PASS dgr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dgr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's static drop is 1.33% (9.3 mV), worst at the w-term table in the
south-west corner of the spine. At the SRAMs' supply pins
(``make top-ir-columns``) it is 0.86 to 0.99% at the 256x128 macros and
1.33% at the w-term table, so the M5 straps fed from above hold the
SRAM columns inside the top's 2%.

Detours
-------

Some buses of the outer tiles in rows 0 and 1 go round the full crossing
at channel A's height. Global route sends them across the column lower
down and through channel B or the north margin, so the worst tile bus net
is 129 um longer than its pins' span (``bc_index[0]`` of ``u_tile_1_0``,
234 um). The vertical layers in the channel beside the SRAM column carry
0 to 6 nets per cell, so the limit is M6 over the macros at that height,
and not the channels. These wires meet timing and the slew limit. The
plan's fallback of three SRAM columns was not taken, since global route
has no overflow, detailed route no violation, and timing holds with the
detours in place.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout (46fa63a)
     - This run
   * - outline
     - 268.866 x 375.3 um, aspect 1.40
     - 310.77 x 304.83 um, aspect 1.019
   * - tile
     - 44.226 x 83.97 um
     - 54.702 x 68.04 um
   * - channels A and C, column channels
     - 11.94, 6.588 um
     - 11.976, 6.588 um
   * - tile sign-off setup / hold
     - +39.6 / +8.3 ps
     - +38.3 / +8.5 ps
   * - flat timing, func slow setup / fast hold
     - +34.6 / +8.0 ps
     - +14.5 / +9.0 ps
   * - insertion and skew, slow
     - 336.2 / 73.7 ps
     - 308.8 / 48.2 ps
   * - insertion and skew, fast
     - 221.3 / 49.4 ps
     - 204.8 / 39.3 ps
   * - tile clock tree, slow (min, mean, max)
     - 152.5, 159.0, 166.6 ps
     - 147.7, 156.1, 165.3 ps
   * - SLVT, tile / top
     - 10.1% / 6.8%
     - 8.9% / 2.3%
   * - top sign-off setup / hold
     - +118.3 / +10.8 ps
     - +38.4 / +9.3 ps
   * - static drop, top
     - 0.87%
     - 1.33%
   * - power, workload, typical
     - 155.9 mW
     - 155.5 mW

The top's sign-off setup slack fell from +118.3 to +38.4 ps. Its worst
path runs from ``in_valid``, with the port's 380 ps outside, to the skid
buffer's spare register, through four hold buffers that the flow put on
the same input for its 0 ps early budget::

    Startpoint: in_valid (input port clocked by clk)
    Endpoint: u_link_in.spare_data[89]$_DFFE_PP_
                                            0.0384   slack (MET)

Bad inputs. The new own checks were each run once on a bad input: the
top floorplan check on a DEF with ``u_sg1`` turned to ``N`` (fails the
west column) and on one with an M6 strap over the west column (fails the
supply layers), and the drop report with a limit of 0.5% (fails at the
w-term table).

Rebuild from a clean checkout
-----------------------------

``make signoff`` was run once in a clean clone of commit dd92221 with an
empty home folder, on 6 threads. It built both levels from an empty build
folder in 74 minutes, gave the same figures as above (SIGNOFF PASS at both
levels, top setup +38.4 ps and hold +9.3 ps, 155.47 mW), and ended with::

    make signoff: every step passed

CI (``.ci/run``) on a clean clone of the same commit, also with an empty
home folder: 10 passed, 0 failed, in 21.5 minutes.

