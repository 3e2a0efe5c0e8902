Release 1.1
===========

Release 1.1 is release 1.0 with the ``OUTPUT_STALLS`` register, made as an
ECO on release 1.0's routed top (``runs/dgr_top/eco1.rst``). Its design is
commit b92f352. It was built and signed off once from a clean clone of
that commit, with an empty build folder and an empty home folder, on 8
threads (``make signoff THREADS=8``). The one run rebuilt release 1.0's
tile and top from the unchanged release sources, made the ECO and the
views of both releases, and ran the whole sign-off of the tile, the top
and the ECO. It took 126 minutes 30 seconds, while CI ran beside it for
22 minutes, and ended with::

    SIGNOFF PASS dgr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dgr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dgr_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    make signoff: every step passed

The sign-off runs were made with ``--record``. The rows of ``dgr_tile``
and ``dgr_top`` in ``runs/signoff.csv`` came out unchanged, and those of
``dgr_top_eco1`` were added.

Release 1.0 in the same run
---------------------------

The release 1.0 databases of this run are those of release 1.0: the top's
routed DEF has the same checksum as the one from which the ECO was
developed, and ``make views`` wrote LEF, netlist and Liberty files with
the checksums recorded in ``release_1_0.rst``. Every own check passed on
them, with the figures of release 1.0 (flat setup +14.5 ps, insertion
308.8 ps, drop 1.33%).

Own checks on the ECO's database
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Result
   * - ``eco1-floorplan-check``
     - macro slots and orientations, 16 tiles, 370 pin edges, supply
       layers: PASS
   * - ``eco1-flat-timing``
     - func slow +0.8 / fast +200.3 ps setup, hold +23.4 / +9.0 ps;
       shift slow +5,458.0 / fast +5,705.2 ps setup: PASS
   * - ``eco1-insertion``
     - 309.2 ps insertion and 48.2 ps skew slow, 205.2 and 39.3 ps fast
       (limits 595 and 100): PASS
   * - ``eco1-ir-columns``
     - worst drop at an SRAM 1.33% (w-term table), limit 2%: PASS
   * - ``eco1-views-check``
     - both levels placed from their LEF and Liberty, netlist and SPEF
       timed at both corners (top setup +33.2 ps, hold +9.1 ps); LEF
       equal to release 1.0's; Liberty with the same pins and arcs: PASS
   * - ``eco1-scan-shift``
     - chain 8 of 3,414 flops (release 1.0 plus 16), the other chains as
       in release 1.0, every bit shifted through: PASS
   * - ``eco1-xcheck``
     - four-state reset check of the patched sources, every counter read
       after the resets: PASS

Release run
-----------

The sign-off command was then run with its release bars on the ECO, on
that build folder (``signoff run signoff/dgr_top_eco1.toml --release``).
Its first run failed two items::

    FAIL  levels       fail dgr_tile: no run of its own has judged this GDS
    FAIL  record       fail power_mw: 49.455, recorded as 155.5 (within 3.11)

The step ``tile-reports`` of ``make signoff``, which ran after the sign-off
runs, streamed the tile's GDS again through its make rule, which goes by
dates. The GDS carries the time it was written, so no run of the tile had
judged the new file, and without such a run the tiles' power was left out
of the block's total (49.5 mW against 155.5 mW). ``make signoff`` now runs
``tile-check`` and ``tile-reports`` before the sign-off runs. That order
was not run from a clean clone. On the same build folder, the tile's
release run was made again and passed::

    SIGNOFF PASS dgr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

and the ECO's release run was repeated:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time
   * - ``dgr_top_eco1``
     - ``SIGNOFF PASS dgr_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults``
     - 40 minutes

With the release bars the ``record`` check passes too: the ECO's figures
match its rows in ``runs/signoff.csv``. Each tile now counts with the
6.628 mW of its own run, and the block's total is 155.5 mW, as in the
``make signoff`` run::

    setup_slack_ns=0.032953 hold_slack_ns=0.009342 power_mw=155.5 die_area_um2=94732
    bench_cycles_per_visibility=128 synth_cells=10931 timed_endpoints=21606

Views
-----

``make eco1-views`` wrote release 1.1's views to
``build/dgr_top_eco1/views`` (SHA256SUMS there). The tile's views are
release 1.0's. The top's LEF has the checksum of release 1.0's.

::

    b0eb64b1bb80a32deb10f9bdbd986a782b9fe72c5de094f1a78fd3a79cb97cce  dgr_top/dgr_top.gds
    7d51d2f7985352aae8ae905a89fb74f2cc3ffdd2d759b11edea1b9b154bf0ce9  dgr_top/dgr_top.lef
    c2b3f89858761fb4d16c3982c17aae354dce32c79119c1c459f3f45d01218add  dgr_top/dgr_top.spef
    71ac77dd412a0fe542e47f61702b042b80191c128957cd84a548d06f6e7803f1  dgr_top/dgr_top.v
    d41a8dfd873e4f4547b56b1eb30451b7964c801fc35bfce06819feff2e6e480c  dgr_top/dgr_top_fast.lib
    73006a7c5d7e05e9338e9a49369ffa005b0db259b556c307d1fbcb923d70534e  dgr_top/dgr_top_func.sdc
    47b94c0eb0fb711937f74bea8dc4f5cad8e7997bd76dbcd7333b7d623513f347  dgr_top/dgr_top_shift.sdc
    0884ca6786e99aaea898c8f92eb854706068975f72af9ad6beb1aeed505a525f  dgr_top/dgr_top_slow.lib
    bcd27477add717129f525483ec55121b0d82b83a8daf41a6aafcfb5c5a6dceda  dgr_top/dgr_top_typ.lib

The ECO's DEF of this run has the same checksum as that of the
development build, where the ECO was run on the same thread count, so a
rerun gives the same layout.

After the design commit
-----------------------

The commits after b92f352 change documents, the run table,
``runs/signoff.csv`` and the listing of ``scripts/compare_views.py``,
which now gives each changed timing table with its sign and takes
``--shown``. Its verdict is unchanged.

Targets against results
-----------------------

Release 1.1 adds the read-only register ``OUTPUT_STALLS`` at ``0x008`` (see
``doc/interface.rst``), which counts the ``clk`` edges at which ``out_valid``
is high and ``out_ready`` low. The RTL, bench and four-state check changes
stand as patches in ``eco/``, which make applies to a copy of the release
sources in ``build/dgr_top_eco1/src``, so release 1.0 still builds from the
unchanged sources. The ECO (``make eco1-final``) runs on release 1.0's
routed top: the fan-in cones of the 16 new and 17 changed registers come
from the patched synthesis, 99 old cells are removed, the new cells are
placed in the spine with every other cell locked, the new flops join scan
chain 8 and an existing leaf of the clock tree, and only the touched nets
are routed again. Its sign-off configuration ``signoff/dgr_top_eco1.toml``
includes the same locked limits, holds the layout to release 1.0's with a
``[frozen]`` table and bounds the ECO's cell and net counts. The plan is in
the specification (section Release 1.1) and the run in
``runs/dgr_top/eco1.rst``. What changes for chip integration is in
``doc/integration.rst`` (section Release 1.1): the LEF is the same, the
Liberty has the same pins and arcs with a few port timings later, and
chain 8 is 16 flops longer. The ECO's cells in the spine are pictured in
``runs/dgr_top/eco1_spine.png``.

Figures of release 1.1 are from the ``make signoff`` run of commit
b92f352 above. Every target of release 1.0 still holds, and the ECO's own
bounds are met. Nothing is open.

.. list-table::
   :header-rows: 1
   :widths: 22 22 30 26

   * - Target
     - Specification or bound
     - Release 1.1
     - Run
   * - Setup at SS, sign-off
     - no negative slack
     - +33.0 ps (release 1.0 +38.4 ps); flat +0.8 ps, +20.3 ps with sign-off's port reference
     - ``runs/dgr_top/eco1.rst``, ``runs/dgr_top/flat_reference.rst``
   * - Hold, slow and fast
     - no negative slack
     - +9.3 ps; flat +9.0 ps
     - same
   * - Throughput
     - at most 128 cycles per visibility
     - 128.0
     - sign-off ``bench`` of the patched copy
   * - Insertion delay and skew
     - 595 ps, 100 ps
     - 309.2 / 48.2 ps slow, 205.2 / 39.3 ps fast
     - ``make eco1-insertion``
   * - Clock slew at the typical corner
     - at most 60 ps
     - 43.3 ps
     - sign-off
   * - Static IR drop
     - 2%
     - 1.33%
     - sign-off, ``make eco1-ir-columns``
   * - Frozen against release 1.0
     - ports, pins, order, outline, places, clock tree, V7 to M9
     - 0 changes beyond the 99 removed cells and 16 new sinks listed
     - sign-off ``frozen``
   * - Cells added, removed, moved, resized
     - at most 308, 110, 0, 0
     - 289, 99, 0, 0
     - sign-off ``goals``
   * - Nets rerouted
     - at most 800
     - 697
     - same
   * - Equivalence with the patched synthesis
     - proved
     - proved
     - sign-off ``equiv``
   * - Mutants and coverage of the patched RTL
     - sign-off bars
     - 30 of 30, 18 of 20 control; lines 99.9%, branches 99.4%
     - sign-off run of ``signoff/dgr_top_eco1.toml``
   * - Hand-off LEF
     - equal to release 1.0's
     - equal
     - ``make eco1-views-check``
   * - Sign-off
     - SIGNOFF PASS
     - tile, top and ECO PASS
     - ``runs/signoff.csv``

CI took 22.6 minutes for commit b92f352 and 25.2 minutes for commit
4d9874b, each on a machine shared with a sign-off run and with the steps
one after the other.

Open
----

Nothing is listed in ``signoff/pending``. The checks that were not made
are listed in ``runs/dgr_top/eco1.rst``.
