Runs
====

Each row is one run that decided something. Slacks are at the slow corner
in mode ``func`` unless the record says otherwise. Figures from a stand-in
tile abstract are estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 8 12 10 8 8 8 8 12 30

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - tile synthesis, CHANNELS 2, 4, 6
     - befe389
     - synthesis
     - +1 (estimate)
     -
     -
     -
     -
     - 1,995 um2 of cells at 6
     - ``dgr_tile/synthesis.rst``
   * - tile placement
     - ae092b8
     - detailed placement
     - +12.2
     - 0
     - not run
     -
     -
     - core 3,442 um2, 68.5% placed
     - ``dgr_tile/placement.rst``
   * - top floorplan and placement, stand-in tile
     - 03a5680
     - detailed placement, global route
     - -13.7
     - -34.1
     - not run
     - 6 tracks on 5 edges
     -
     - die 128,456 um2
     - ``dgr_top/floorplan.rst``
   * - tile to GDS, M4 and M6 pins
     - e2fd646
     - GDS, whole sign-off
     - +35.4
     - 0
     - +9.6
     - 0
     - 0
     - 2,398 um2 of cells
     - ``dgr_tile/routing.rst`` (failed only ``record``)
   * - tile to GDS, M4 pins
     - e2fd646
     - GDS, whole sign-off
     - +39.6
     - 0
     - +8.3
     - 0
     - 0
     - 2,396 um2 of cells, 70.3% routed
     - ``dgr_tile/routing.rst`` (SIGNOFF PASS)
   * - top placement, routed tile
     - 5f292a0
     - detailed placement, global route
     - +50.3
     - 0
     -
     - 0 (11 with stock settings)
     -
     - die 100,905 um2
     - ``dgr_top/placement.rst``
   * - top first full pass
     - 5f292a0
     - GDS, whole sign-off
     - +52.3
     - 0
     - +0.4 (shift, fast)
     - 0
     - 0 beyond stock
     - die 100,905 um2, cells 2,564 um2
     - ``dgr_top/routing.rst`` (FAIL on clock slew only)
   * - tile, rebuilt from an empty build folder
     - 6d3651d
     - GDS, whole sign-off
     - +39.6
     - 0
     - +8.3
     - 0
     - 0
     - 2,396 um2 of cells
     - ``dgr_top/signoff.rst`` (SIGNOFF PASS, same DEF as before)
   * - top second pass, SRAM clock buffers, reset hold
     - 46fa63a
     - GDS, whole sign-off, flat timing
     - +118.3 (flat +34.6)
     - 0
     - +10.8 (flat +8.0)
     - 0
     - 0 beyond stock
     - die 100,905 um2, cells 2,553 um2
     - ``dgr_top/signoff.rst`` (SIGNOFF PASS)
   * - top, balanced SRAM columns, first trial
     - c08c87a
     - detailed placement, global route
     - +78.9
     - 0
     -
     - 10 (M2, M4 in the sg1 to sg0 gap); 0 with the gap blocked
     -
     - die 94,403 um2
     - ``dgr_top/balanced_columns.rst``
   * - top, balanced SRAM columns, first sign-off
     - 8e25b06
     - GDS, whole sign-off
     - +81.7
     - 0
     - +7.4
     - 0
     - 84,440 (M6 width, V6 spacing)
     - die 94,403 um2
     - ``dgr_top/balanced_columns.rst`` (FAIL: electrical, drc, ir, levels)
   * - tile, outputs sized for 50 fF
     - 6ebd64c
     - GDS, whole sign-off
     - +38.3
     - 0
     - +8.5
     - 0
     - 0
     - die 3,721.9 um2, cells 2,411 um2
     - ``dgr_top/balanced_columns.rst`` (SIGNOFF PASS)
   * - top, balanced SRAM columns, short via stacks
     - 5a3b97e
     - GDS, whole sign-off, flat timing
     - +38.4 (flat +14.5)
     - 0
     - +9.3 (flat +9.0)
     - 0
     - 0 beyond stock
     - die 94,732 um2, cells 2,632 um2
     - ``dgr_top/balanced_columns.rst`` (SIGNOFF PASS)
   * - release 1.0, clean clone, ``make signoff`` and release runs
     - dd92221
     - GDS, views, whole sign-off with release bars
     - +38.4 (flat +14.5)
     - 0
     - +9.3 (flat +9.0)
     - 0
     - 0 beyond stock
     - die 94,732 um2
     - ``release_1_0.rst`` (SIGNOFF PASS, both levels)
   * - ECO 1 on release 1.0's top, development build, tries 1 to 5
     - 3dbaf46
     - ECO, routed, sign-off checks
     - -19.2, -31.9, then +33.0
     - 0 in the last
     - +9.3
     - 0
     - 0 beyond stock
     - 289 cells added, 99 removed
     - ``dgr_top/eco1.rst`` (what failed on the way)
   * - release 1.1, clean clone, ``make signoff`` and release run
     - b92f352
     - GDS and views of both releases, whole sign-off of three configurations
     - +33.0 (flat +0.8)
     - 0
     - +9.3 (flat +9.0)
     - 0
     - 0 beyond stock
     - die 94,732 um2, cells 2,651 um2
     - ``release_1_1.rst`` (SIGNOFF PASS, tile, top and ECO)
   * - flat timing with sign-off's port reference, releases 1.0 and 1.1
     - 26662ea
     - flat timing of the routed databases
     - +33.1 and +20.3 (were +14.5 and +0.8)
     -
     - +9.0
     -
     -
     -
     - ``dgr_top/flat_reference.rst``
   * - grade tile at 893 ps, release 1.0's netlist and a synthesis at 893 ps
     - d6a6ea6
     - placement to GDS, whole sign-off
     - +21.3 and +29.3 routed; +36.1 at sign-off
     - 0
     - +8.4
     - 0
     - 0 beyond stock
     - 2,023.0 um2 synthesized, 58.44% of the core
     - ``dgr_tile_g1120/closure.rst`` (SIGNOFF PASS)
   * - grade top at 893 ps, builds 1 to 3
     - 9c33b13
     - GDS, whole sign-off, own checks
     - +39.6 and +89.4 routed; +87.5, then +88.0 at sign-off
     - 0
     - +7.7 (flat +8.0)
     - 0
     - 0 beyond stock
     - LEF moved, then equal to release 1.0's; slew 355 ps at a tile's
       ``scan_en``, then none
     - ``dgr_top_g1120/closure.rst`` (SIGNOFF PASS in build 3)
   * - release 1.2, clean clone, ``make signoff`` and release runs
     - 5fcbef3
     - GDS and views of three releases, whole sign-off of five configurations
     - tile +36.1, top +88.0 (flat +30.3)
     - 0
     - +7.7 (flat +8.0)
     - 0
     - 0 beyond stock
     - die 94,732 um2, LEF of both levels equal to release 1.0's
     - ``release_1_2.rst`` (SIGNOFF PASS, all five)
   * - spare tile, builds 1 to 4
     - 50e2a8f, 6eeacfa
     - placement to GDS, whole sign-off
     - placed +18.5; routed +24.5, then +24.2 (build 4); +30.6 at sign-off
     - 0
     - +8.9
     - 0
     - 0 beyond stock
     - 58.94% with 153 spares (17.06 um2), 58.44% without
     - ``dgr_tile_spare/closure.rst`` (SIGNOFF PASS)
   * - spare top, builds 1 to 3
     - 50e2a8f, 6eeacfa
     - placement to GDS, whole sign-off, own checks
     - placed -13.3; +75.8 at sign-off in build 3
     - 0
     - +8.4
     - 0
     - 0 beyond stock
     - 294 spares (33.4 um2); build 2: slew 355 ps at spare scan enables
     - ``dgr_top_spare/closure.rst`` (SIGNOFF PASS in ``make signoff``)
   * - release 1.3, clean clone, ``make signoff`` and release runs
     - 29198e7
     - GDS and views of four releases, whole sign-off of seven configurations
     - tile +30.6, top +75.8 (flat +24.3)
     - 0
     - +8.4 (flat +8.3)
     - 0
     - 0 beyond stock
     - die 94,732 um2, LEF of both levels equal to release 1.0's
     - ``release_1_3.rst`` (SIGNOFF PASS, all seven)
   * - ECO top, runs 1 and 2
     - 5969651
     - metal-only ECO on the routed top, whole sign-off, own checks
     - +75.8 at sign-off (flow +77.3 before and after)
     - 0
     - +8.3
     - 0
     - 0 beyond stock
     - run 1: a neighbour moved and M6/V5 used; run 2: 24 listed nets, masks M1 to M5
     - ``dgr_top_eco2/closure.rst`` (SIGNOFF PASS, development build)
   * - release 1.4, release run
     - df2799d
     - whole sign-off with the release bars, development build
     - +75.8
     - 0
     - +8.3
     - 0
     - 0 beyond stock
     - routed DEF equal to the clean clone's
     - ``release_1_4.rst`` (SIGNOFF PASS, 31 passed)
   * - release 1.4, clean clone, ``make signoff``, in three parts
     - df2799d, 3b6d079
     - GDS and views of five releases, sign-off runs of all eight configurations (``dgr_top_eco2`` failed first on a missing prerequisite, passed at 3b6d079), every own check
     - as recorded for each level
     - 0
     - as recorded
     - 0
     - 0 beyond stock
     - eight routed DEFs as recorded; release checksums of 1.0 to 1.4 passed
     - ``release_1_4.rst``, section Clean clone
   * - release 1.5 ECO, spare ``spare_valid`` taps direct, M2 to M7
     - 6ec01e7 (list before its buffers)
     - detailed route of the listed nets
     - -84.3 (ECO session)
     -
     - +8.3
     - 0
     - 0
     - release 1.4's cells
     - ``dgr_top_eco3/closure.rst``, run 1
   * - release 1.5 ECO, ``spare_valid`` through two spare buffers, M2 to M5
     - 6ec01e7 (hook at M2 to M5)
     - detailed route of the listed nets
     - +61.9 (ECO session)
     -
     - +8.3
     - 0
     - 0
     - release 1.4's cells; 74 unlisted nets moved, a clock net among them
     - ``dgr_top_eco3/closure.rst``, run 3 (discarded)
   * - release 1.5 ECO, the same at M2 to M7, sign-off
     - b92a6fb
     - GDS, views, sign-off
     - +61.4
     - 0
     - +8.3
     - 0
     - 0 beyond stock
     - 2,711.3 um2, release 1.4's cells; 81 nets rerouted
     - ``dgr_top_eco3/closure.rst`` (SIGNOFF PASS, 30 passed)
