Tile of release 1.3: spare-cell base
====================================

Release 1.2's tile netlist (11,680 cells, 2,023.0 um2, synthesized at
893 ps) laid out again on release 1.0's outline with nine spare groups,
created after global placement by ``flow/common/spares.tcl`` at the
points of ``flow/dgr_tile_spare/spares.txt``. Four builds of the
development tree decided it; ``make signoff`` from a clean clone of
commit 29198e7 rebuilt it with the same routed DEF
(``runs/release_1_3.rst``).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Build
     - Change
     - Result
   * - 1
     - creation step sourced inside the flow's procedure
     - stopped at global placement: the step's shared variables were
       local to the procedure (``can't read "::row_base"``); declared
       global
   * - 2
     - as 1
     - stopped at the chain stitching: the step left an array named
       ``count``, which the stitching script sets as a scalar; renamed
       and cleared
   * - 3
     - as 2
     - 153 spares in 9 groups, chains of 1,839 and 1,839 flops (3 and 6
       spare), placed +18.5 ps (release 1.2: +17.3 ps), routed with no
       overflow, LEF 42968d0c... (release 1.0's); sign-off passed every
       item but ``record`` (no row yet): setup +32.1 ps, hold +7.5 ps,
       7.15 mW, SLVT 11.74% of the routed cells
   * - 4
     - the step after the tree moves each spare flop's scan enable to the
       net of the nearest scan flop (for the top's slew, see
       ``dgr_top_spare/closure.rst``); built again from the tree
     - 9 scan enables moved; routed +24.2 ps and hold +8.9 ps in the
       flow's timer, LEF unchanged; SIGNOFF PASS in ``make signoff``

Against release 1.2
-------------------

Sign-off figures, slow corner unless named, both from their
``make signoff`` runs (release 1.2 of commit 5fcbef3, release 1.3 of
commit 29198e7, build 4):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.3
   * - setup
     - +36.1 ps
     - +30.6 ps
   * - hold, fast corner
     - +8.4 ps
     - +8.9 ps
   * - clock latency and skew (sign-off)
     - 141.8 ps, 13.6 ps
     - 143.1 ps, 14.9 ps
   * - register clock arrivals (tile's own report)
     - 148.0 to 164.5 ps, 3,669 flops
     - 148.6 to 166.4 ps, 3,678 flops
   * - clock slew, typical corner
     - 31.7 ps
     - 33.8 ps
   * - power on the workload, typical corner
     - 7.13 mW (leakage 0.019 mW)
     - 7.16 mW (leakage 0.021 mW)
   * - drop, VDD
     - 0.32%
     - 0.34%
   * - placed cells, cell area
     - 13,091, 2,441.1 um2
     - 13,179, 2,452.0 um2
   * - utilization (floorplan check)
     - 58.44%
     - 58.94% with the spares, 58.44% without
   * - SLVT share, routed
     - 7.72%
     - 9.39%
   * - accumulator-file ports, slow corner
     - +199.1 ps (read 1)
     - +210.3 ps (read 1)

The spares add 153 cells and 17.06 um2; the rest of the routed tile has
65 cells fewer and 6.2 um2 less than release 1.2's. Setup is 5.5 ps
lower and hold 0.5 ps higher, within the spread of a new placement. The
repair after global routing swapped more cells to SLVT than in release
1.2 (9.39% of the routed cells against 7.72%), far under the limit of
32%. Coverage and mutants are release 1.2's (lines 99.75%, branches
99.66%, 93.3% of the mutants killed).

Spares by kind (``make spare-check-tile``): nine groups of 2 INVx2,
2 NAND2x1, 2 NOR2x1, AOI21x1, OAI21x1, 2 AO22x1, XOR2x2, BUFx6f, HB2xp67,
HB4xp67, one SDFHx1 on ``clk``, TIELOx1 and TIEHIx1: 126 gates, 9 flops
and 18 ties. Group centres lie 0.15 to 2.11 um from their planned
points, the widest spare 7.55 um from its group's centre, and the logic
cell farthest from a group 14.23 um from its centre (limit 15 um). Every
spare is FIRM after the tree (FIXED in the DEF), gate inputs and flop data inputs are on
the group's ties (15 pins each), every flop is a sink of ``clk`` 4 or 5
buffers deep and on chain 0 (3) or 1 (6).

Own checks
----------

- Floorplan check of the placed tile: 58.94% with 153 spares of
  17.1 um2 (band 57 to 59%), 3,678 scan flops on two chains of 1,839.
- Equivalence of the placed netlist to the RTL (``make spare-tile-equiv``):
  equivalent with ``scan_en`` held at 0.
- Scan shift through both chains of the routed netlist: 1,839 flops
  each, 1,903 bits checked a chain, none wrong.
- Routed reports (build 4): setup +24.2 ps and hold +8.9 ps in the
  flow's timer; register clock arrivals 148.6 to 166.4 ps at the slow
  corner (17.8 ps spread, 3,678 flops); accumulator-file ports +210.3 ps
  setup at the slow corner and +35.4 ps hold at the fast one, over
  804.6 um2 of cells (32.8% of the tile's cell area).
- The spare check of the routed tile passes; that of release 1.2's fails
  every item (``make spare-check-fail``).

.. image:: routed.png
   :width: 280

The routed tile with its 153 spares marked (magenta boxes): three rows
of three groups.
