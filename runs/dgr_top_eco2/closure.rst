Top of release 1.4: metal-only ECO on the spare-cell base
=========================================================

Release 1.3's routed top (``build/dgr_top_spare``, routed DEF as recorded
in ``release_1_3.rst``) rewired by ``flow/dgr_top_eco2/eco.tcl`` along the
connection list ``flow/dgr_top_eco2/connections.txt``: eleven spare gates
and one spare flop of groups 01 to 03 carry ``STATUS[3]`` and
``STATUS[31:28]`` (specification, section Release 1.4). No cell is added,
removed, resized or moved. The development build started from release
1.3's routed top rebuilt by make, whose DEF matched release 1.3's record.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Run
     - Change
     - Result
   * - tile trial
     - one spare NAND2 input of the tile moved onto a routed net, then an
       incremental global route and the detailed router, as in release
       1.1's ECO; then the detailed router alone
     - with the incremental session the tapped net was rerouted whole
       (its M2 wire moved); without it the tapped net kept every wire
       and via and gained only the branch. Two nets changed in both.
       ``scripts/eco_wires.py`` fails the first and passes the second.
   * - 1
     - the connection list on the top, the detailed router alone
     - routed with 0 violations, timing as the start (+77.3 ps setup,
       +8.3 ps hold in the flow); ``make eco2-wires`` failed: a
       neighbour (``_07982_``) moved out of the way of the new net into
       ``response_data[28]``, and three new nets (``eco2_status_select``,
       ``eco2_stalled_keep``, ``eco2_status_data_28``) took M6 through
       V5. ``make mask-list`` failed on M6 and V5 likewise.
   * - 2
     - every net outside the list held by dont_touch for the route, the
       listed nets kept to M2 to M5 by a router hook
     - 24 nets changed, exactly the list's: 7 tapped nets extended, 7
       rerouted, 10 new; the mask list reads M1 to M5 and V1 to V4. The
       router re-made three minimum-area patches of ``_07111_`` (two on
       M3, one on M5 where the new branch now covers it); every wire
       and via of the tapped nets stayed. Routed DEF identical when the
       layer command moved into the hook (``a9a2e4232eca92ec``).
   * - 2, sign-off
     - first whole run
     - failed ``bench`` and ``coverage`` on a stale copy of the sources
       that lacked the bench patch, ``goals`` on a rerouted-net bound of
       0 (R5-1 of the design review, now 24), and ``levels``, since no
       run of the tile's own had judged its GDS in that build (and with it
       the tiles' power read from Liberty alone, 51.2 mW). Every other
       check passed: frozen, equiv, rtl, lvs, drc, slack, electrical.
   * - 2, sign-off with ``--record``
     - after the tile's own run, with the fixed bound and a fresh copy
     - SIGNOFF PASS, 30 passed, in 87 minutes on 8 threads beside a CI
       run; its row in ``runs/signoff.csv`` is new

Sign-off
--------

The recorded run, against release 1.3's ``make signoff`` record::

    PASS  frozen       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS dgr_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3
     - Release 1.4
   * - setup, slow corner
     - +75.8 ps
     - +75.8 ps
   * - hold
     - +8.4 ps
     - +8.3 ps
   * - timed endpoints
     - 21,650
     - 21,652
   * - power on the workload
     - 165.8 mW
     - 165.8 mW
   * - wire length
     - 486,106 um
     - 486,260 um
   * - cell area, cells
     - 2,711.3 um2, release 1.3's
     - 2,711.3 um2, the same cells
   * - cells added, removed, resized, moved; nets rerouted
     -
     - 0, 0, 0, 0; 24 (bound 24)

Own checks
----------

On the ECO's database in the development build, each passing:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - wiring (``make eco2-wires``)
     - 24 nets changed, the list's; tapped nets extended, three patches
       of ``_07111_`` re-made; nothing on V5 or above
   * - mask list (``make mask-list``, ``make mask-list-fail``)
     - M1 to M5 and V1 to V4 differ; release 1.2 against 1.3 fails on
       the base layers, M6, M7, V5 and V6
   * - terms (``make eco2-terms``, ``make eco2-terms-start``)
     - 15 nets and both read bits equal their functions; the 6 tapped
       nets' functions hold on release 1.3's netlist
   * - spare check (``make spare-check-eco2``, ``make spare-check-eco2-fail``)
     - 10 items passed with the list, 11 used spares; fails without the
       list, and each of 13 planted faults is caught
   * - flat timing, insertion and skew, accumulator file
     - as release 1.3's; 309.3 and 60.1 ps slow, 208.1 and 49.7 ps fast;
       worst accumulator port +536.5 ps setup and +35.4 ps hold fast
   * - floorplan, outline, channels, SLVT
     - passed; 310.77 x 304.83 um; SLVT 5.71%
   * - drop at the SRAMs (``make eco2-ir-columns``)
     - 1.38% at the w-term table, limit 2%; release 1.3's record reads
       1.29% there and 1.38% for the top, with the same power; release
       1.3's DEF reads 1.38% there in the clean clone's run
       (``release_1_4.rst``, section Clean clone). Why its record reads
       1.29% was not traced.
   * - scan shift (``make eco2-scan-shift``)
     - every chain, chain 8 with the used flop in place, no bit wrong
   * - patched bench on the netlist (``make eco2-bench-netlist``)
     - ``status_flag`` and ``registers`` passed on the ECO's netlist
   * - four-state check (``make eco2-xcheck``, ``make signoff-eco2-xcheck-netlist``)
     - passed on the patched RTL and on the ECO's netlist with the spare
       flop as the flag; the netlist run first failed on ``scan_out[8]``,
       a chain flop that ``scan_en`` = 0 leaves to functional data, and
       now leaves the scan outputs out there
   * - flag edges, counter read (``make status-flag-edge``, ``make eco2-counter-read``)
     - 36 runs and 36 runs passed
   * - views (``make eco2-views``)
     - ``make eco2-views-check`` passed: read back and timed, the LEF
       equal to release 1.0's (``7d51d2f7``, rebuilt; release 1.0's top
       DEF matched its record), the Liberty with release 1.3's pins and
       arcs, ``out_ready`` hold +26.8 ps and clk to ``out_valid``
       +10.8 ps at the slow corner
   * - paths of the change (``make eco2-paths``, ``make eco2-block-slack``)
     - as in the specification, section Release 1.4

The picture (``strip.png``) shows the south half of the spine strip with
the eleven used gates and the used flop in red: groups 03, 02 and 01 from
top to bottom.
