Release 1.2
===========

Release 1.2 is the speed grade of release 1.1 at 893 ps, on release 1.0's
outline and pins (specification, section Release 1.2). Its design is
commit 5fcbef3. It was built and signed off once from a clean clone of
that commit, with an empty build folder and an empty home folder, on 8
threads (``make signoff THREADS=8``). The one run built releases 1.0 and
1.1 from their unchanged sources and the grade's two levels, made the
views of all three releases, ran the whole sign-off of five
configurations and every own check. It took 158 minutes, while a CI run
shared the machine for 15 minutes, and ended with::

    SIGNOFF PASS dgr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dgr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dgr_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS dgr_tile_g1120: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dgr_top_g1120: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    make signoff: every step passed

This was the first clean run of the step order that release 1.1 changed
(the tiles' checks and reports before the sign-off runs). The sign-off
runs were made with ``--record``: the rows of the three earlier
configurations came out unchanged, and the grade's rows equal those of
the development build.

Targets against results
-----------------------

Figures are from the ``make signoff`` run of commit 5fcbef3 (this record),
which gave the same databases and figures as the development runs of
commit 9c33b13 recorded in ``runs/dgr_tile_g1120/closure.rst`` and
``runs/dgr_top_g1120/closure.rst``. Both levels are laid out as
``dgr_tile_g1120`` and ``dgr_top_g1120`` with their own limits (the locked
limits with ``clk``'s functional period alone changed, checked by ``make
g1120-limits``) and constraints (``constraints/g1120``). No RTL change was
needed. Nothing is open.


.. list-table::
   :header-rows: 1
   :widths: 22 18 36 24

   * - Target
     - Specification
     - Release 1.2
     - Run
   * - Compute clock, setup at SS, sign-off
     - 893 ps
     - tile +36.1 ps, top +88.0 ps
     - sign-off of both levels
   * - Setup, flat
     - no negative slack
     - +30.3 ps (inside a tile), port reference equal to sign-off's
     - ``make g1120-flat-timing``
   * - Hold, slow and fast
     - no negative slack
     - tile +8.4 ps, top +7.7 ps; flat +8.0 ps
     - sign-off, ``make g1120-flat-timing``
   * - Throughput
     - at most 128 cycles per visibility
     - 128.0
     - sign-off ``bench``
   * - Insertion delay and skew
     - 595 ps, 100 ps
     - 306.7 / 53.6 ps slow, 203.8 / 45.0 ps fast
     - ``make g1120-insertion``
   * - Accumulator-file ports, every tile
     - no negative slack
     - +199.2 ps setup, +38.9 ps hold
     - ``make g1120-accfile``
   * - Clock slew at the typical corner
     - at most 60 ps
     - tile 31.7 ps, top 29.6 ps
     - sign-off
   * - SLVT share
     - at most 32%
     - tile 7.72%, top 5.22%
     - ``make g1120-top-check``
   * - Tile starting utilization
     - 58 +- 1%
     - 58.44%
     - ``make g1120-tile-check``
   * - Channels
     - at most 12 um
     - 11.976 um
     - ``make g1120-top-check``
   * - Static IR drop
     - 1% tile, 2% top
     - tile 0.32%, top 1.38%
     - sign-off, ``make g1120-ir-columns``
   * - Power, workload at the typical corner
     - 
     - 165.2 mW (tile 7.13 mW)
     - sign-off of the top
   * - Outline, die area
     - release 1.0's
     - 310.77 x 304.83 um, 94,732 um2; tile 3,721.9 um2
     - sign-off goals, ``make g1120-top-outline``
   * - Hand-off LEF of both levels
     - equal to release 1.0's
     - equal
     - ``make g1120-views-check``
   * - Mutants and coverage
     - sign-off bars
     - tile 93.3%, top 30 of 30 and 18 of 20 control; top lines 99.9%, branches 99.4%
     - sign-off of both levels
   * - Sign-off
     - SIGNOFF PASS at both levels
     - tile PASS, top PASS
     - ``runs/signoff.csv``

Releases 1.0 and 1.1 in the same run
------------------------------------

Their routed DEFs are those of the development build from which they
were released, and every view but the GDS has the checksum recorded in
``release_1_0.rst`` and ``release_1_1.rst``. ``make release-checksums``
compared 16, 8 and 5 files (views of both releases, and the routed DEFs
below). It was added after commit 5fcbef3 and run on this build folder
after the run. A GDS carries its write time and was judged again by
sign-off. The routed DEFs of this run::

    0b7905ffadec6348f9f9c6c6bf9a6fa9211b8629eed50d435b420c797bc32143  dgr_tile/results/6_final.def
    226229c25cfaee17507dafdade444dd2daa467d73b46edcf019a718755213aa5  dgr_top/results/6_final.def
    885a6645bfaf1e3f44f50ded49fcef0df0f218ebc1e6b8789b19c6466f8689d2  dgr_top_eco1/results/6_final.def
    870df6ec51257737671c1e50f585c0d6a7c2d936e59ad648e5b51f1193181de0  dgr_tile_g1120/results/6_final.def
    2168db5bf40141b35955f25e29e005a48f0527d0d9aeea2ef6087cb9905176c4  dgr_top_g1120/results/6_final.def

Their own checks passed with the figures of their records, except flat
timing, which now takes sign-off's port reference
(``dgr_top/flat_reference.rst``): release 1.0 reads +33.1 ps at the slow
corner (was +14.5 ps) and release 1.1 +20.3 ps (was +0.8 ps), hold +9.0
ps at the fast corner for both.

Own checks on the grade
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Result
   * - ``g1120-tile-check``
     - starting utilization 58.44% of release 1.0's core, pins, chains of
       1,834 and 1,835 flops: PASS
   * - ``g1120-floorplan-check``
     - macro slots, 16 tiles, 370 pin edges, supply layers: PASS
   * - ``g1120-flat-timing``
     - func slow +30.3 / fast +214.2 ps setup, hold +20.1 / +8.0 ps;
       shift slow +5,520.6 / fast +5,708.7 ps; port reference the same
       register as with the tiles as macros, 0.00 ps apart: PASS
   * - ``g1120-insertion``
     - 306.7 ps and 53.6 ps slow, 203.8 ps and 45.0 ps fast: PASS
   * - ``g1120-accfile``
     - every tile instance, worst port +199.2 ps setup and +87.5 ps hold
       slow, +534.3 ps and +38.9 ps fast: PASS
   * - ``g1120-top-check``
     - channels 11.976 um, SLVT top 5.22% and tile 7.72%: PASS
   * - ``g1120-top-outline``, ``g1120-ir-columns``
     - 310.77 x 304.83 um; 1.38% at the w-term table: PASS
   * - ``g1120-views-check``
     - both levels read back; LEF of both equal to release 1.0's,
       Liberty with the same pins and arcs: PASS
   * - ``g1120-scan-shift-tile``, ``g1120-scan-shift-top``
     - every chain of both routed netlists: PASS
   * - ``g1120-xcheck``, ``counter-read``
     - four-state reset check of the grade's copy; 36 runs of counter
       reads: PASS

Release runs
------------

The sign-off command was then run with its release bars on both grade
levels, on that build folder, at 12 threads (``signoff run
signoff/LEVEL.toml --release``). With the release bars the ``record``
check passes too: the figures match the rows that ``make signoff`` wrote
with ``--record``.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time
   * - ``dgr_tile_g1120``
     - ``SIGNOFF PASS dgr_tile_g1120: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults``
     - 5.5 minutes
   * - ``dgr_top_g1120``
     - ``SIGNOFF PASS dgr_top_g1120: 30 passed; not applicable: frozen, antenna, rebuilt, faults``
     - 18.5 minutes

The top's figures::

    setup_slack_ns=0.088037 hold_slack_ns=0.007678 power_mw=165.2 die_area_um2=94732
    bench_cycles_per_visibility=128 synth_cells=10900 timed_endpoints=21606

Views
-----

``make g1120-views`` wrote the grade's views to ``build/views_g1120``
(SHA256SUMS there)::

    b7cf183d02493fd06a5b16fd4a052ab5c1b39af616a2f9470d02cb965c75958d  views_g1120/dgr_tile/dgr_tile.gds
    42968d0c5beb491781657a9bf056836bb8170c03ca3e4efe41432156524f5de8  views_g1120/dgr_tile/dgr_tile.lef
    367b5f0cd63f465c41774dbfadaf624807732fcde1459f630f4b192a3937f840  views_g1120/dgr_tile/dgr_tile.spef
    15167a72ceb0c593e7c62cb3b340cdb5573bfd718651c8d086e4698640061cb2  views_g1120/dgr_tile/dgr_tile.v
    57f66d7f7b379446e4aa107421459bf31af74de40ebd52b81ebc5bd8853d85b1  views_g1120/dgr_tile/dgr_tile_fast.lib
    728ffbaa1c97e1614be7ee8b794e9e50725cff9be80f220e0bc0cd54c4fbeab5  views_g1120/dgr_tile/dgr_tile_func.sdc
    e5a0af797408ac9f7c229343be629fb0d6087c8f03d0cb614ff08d17fa16768c  views_g1120/dgr_tile/dgr_tile_shift.sdc
    97ef4f2bcc44536d0c46636343e7c5e8e05ca6238f1fe5db9998c7cfda7656a0  views_g1120/dgr_tile/dgr_tile_slow.lib
    9e21889433e19db4319d75eb030c93ac64c8d5897e15d0f5abcef5343b58cdcd  views_g1120/dgr_tile/dgr_tile_typ.lib
    734667bb589d67f0564ad3d916e4a8450b58b41de8cca766c1f474c85c08e70d  views_g1120/dgr_top/dgr_top.gds
    7d51d2f7985352aae8ae905a89fb74f2cc3ffdd2d759b11edea1b9b154bf0ce9  views_g1120/dgr_top/dgr_top.lef
    eab73a98d14b0232443551fa6e7b20b7d19bad26357fb68def86099492a57b0e  views_g1120/dgr_top/dgr_top.spef
    cb4deb7ee2d9b4ea9030542fe083a104208183d62b09c8272304c703c8bf11d9  views_g1120/dgr_top/dgr_top.v
    2555bb37f7d231aa49709cb8c3cdbe9164bc66b319a46ba7892cb6854968b55d  views_g1120/dgr_top/dgr_top_fast.lib
    04b8d4b948f08daa73e01bd2a51a6aea9ad53a9da83c0c7cd82b0feafe2968e1  views_g1120/dgr_top/dgr_top_func.sdc
    b2f8dde63633a997b3396154db32c28efffa72929a655f649a3dc97de3eaf767  views_g1120/dgr_top/dgr_top_shift.sdc
    d3fd648e7020240109db21d6b65034ced70334eb902d84c0a202a1b78c82b81b  views_g1120/dgr_top/dgr_top_slow.lib
    34c72ddf1c5aabcb46f2b1542de0e4af5f7ab4754363f1d50984a15e4119955e  views_g1120/dgr_top/dgr_top_typ.lib

CI
--

CI runs ``.ci/run``, which installs what it needs and runs the two steps of
``make check``. Each step makes two lists of targets side by side within
the machine's 15 cores, and each target writes its own log in
``build/ci``. A target that fails does not stop the others, and the step
ends with the last lines of its log.

CI took 15.1 minutes for commit af8d4ca, on a machine shared with a whole
sign-off run of the top. The top's mutant check sets the time. Most of the
flow checks' time goes to the four early sign-off runs and the top's
floorplan. Each step's own time, in minutes, follows its name in the table.

.. list-table::
   :header-rows: 1
   :widths: 24 52 10 14

   * - Step
     - Targets, in order
     - Threads
     - Minutes
   * - ``function-top-and-flow`` (11.2)
     - ``function-top``: sign-off's lock, design, bench, mutant and coverage checks of the top
     - 7
     - 11.1
   * -
     - ``make test``, the grade's limits, the counter reads, the grade's four-state reset check, then the flow checks of release 1.0 and those of release 1.2
     - 8
     - 7.4
   * - ``function-tile-eco1-g1120`` (3.9)
     - ``function-tile``, then the lock and design checks of release 1.2's tile and top
     - 8
     - 3.8
   * -
     - ``function-eco1-ci``, the lock, design and bench checks of release 1.1's patched copy
     - 7
     - 3.9

Not covered
-----------

The GDS of the grade was read only by sign-off's DRC and LVS. The
reference model has no ``OUTPUT_STALLS``. The counter-read check runs the
register block alone, not the whole top. The flat check's port reference
is found with the flow's parasitics, and sign-off, which extracts its own,
picks another register up to about 9 ps later, so the flat port slacks
differ from sign-off's by up to 8 ps. The mutant survivors are those of
the earlier releases. The SRAM paths rest on the kit's typical-only model.
CI and this run's time were measured on a machine shared with other runs.
