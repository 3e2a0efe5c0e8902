Release 1.4
===========

Release 1.4 is release 1.3 with two new ``STATUS`` fields, bit 3 (output
stalled) and bits 31 to 28 (metal revision, 1), made in metal alone on
release 1.3's routed top by rewiring spare cells (specification, section
Release 1.4; interface specification, section Register port). The tile is
release 1.3's spare tile as it stands. The level is ``dgr_top_eco2``; its
run record is ``dgr_top_eco2/closure.rst``.

What was run
------------

The development build rebuilt releases 1.0, 1.2 and 1.3 from their
unchanged scripts (the routed DEFs of ``dgr_tile``, ``dgr_top`` (twice),
``dgr_tile_g1120``, ``dgr_tile_spare`` and ``dgr_top_spare`` matched their
records), made the ECO from release 1.3's routed top and ran, on it:

- the whole sign-off of ``dgr_top_eco2`` with ``--record``, after a run of
  ``dgr_tile_spare``'s own (SIGNOFF PASS, its row unchanged)::

      SIGNOFF PASS dgr_tile_spare: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
      SIGNOFF PASS dgr_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

- the own checks of release 1.4, listed below.

Release run
~~~~~~~~~~~

``signoff run signoff/dgr_top_eco2.toml --release -j 6`` ran in the
development build, on the routed DEF that the clean clone below rebuilt
byte for byte, and passed in 96.3 minutes, beside the clean clone's layout
builds::

    SIGNOFF PASS dgr_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

With the release bars the ``record`` check passes too: its figures match
the row that the run with ``--record`` wrote. The sign-off command refuses
``--release`` and ``--record`` in one run ("CI and releases compare
figures with the record; write it in a run of your own"), so the record
comes from the whole run above. The drop at the SRAMs from this run's
``ir`` report is 1.38% again (``make top-ir-columns`` on it), so the
figure does not depend on the run's core count.

Clean clone
~~~~~~~~~~~

``make signoff THREADS=8`` started from a clean clone of commit df2799d
with an empty build folder and an empty home folder. Its layout builds of
all five releases came out as recorded: the eight routed DEFs equal the
records of releases 1.0 to 1.3 and the development build's release 1.4
DEF, and every view of release 1.4 but the GDS (which carries its write
time) equals the development build's. ``make release-checksums`` was made
by hand in the clean clone after the builds, ahead of its own step, and
passed: 16 of 16 files of release 1.0, 8 of 8 of release 1.1, 5 routed
DEFs and 16 views of release 1.2, and 7 routed DEFs and 16 views of
release 1.3, each as recorded.

The whole run takes longer than one working day's window for runs on
this machine, so it ran in three parts in the same clone and build folder, each a
``make signoff THREADS=8`` with an empty home folder:

1. From the start (commit df2799d): the builds, with the tiles' checks and
   reports, took 78 minutes (beside the release run above); the sign-off
   runs took 22 minutes for ``dgr_tile`` (beside the release run), 58 for
   ``dgr_top``, 63 for ``dgr_top_eco1`` (beside a CI run), 16 for
   ``dgr_tile_g1120``, 56 for ``dgr_top_g1120`` and 19 for
   ``dgr_tile_spare``. It was stopped at the start of
   ``signoff-spare-top``, between runs (320 minutes).
2. The 71 steps from ``signoff-spare-top`` on (commit df2799d, with
   ``SIGNOFF_STEPS`` listing them), 200 minutes: the sign-off run of
   ``dgr_top_spare`` (87 minutes, beside a CI run) passed, and every own
   check of the five releases passed but two. ``signoff-eco2`` failed
   its ``design``, ``bench``, ``equiv`` and ten more checks because the
   patched copy and its synthesis (``files.synth``) did not exist yet: in
   a clean build nothing before that step made them, and the development
   build had them from earlier work. ``eco2-ir-columns`` failed on the
   missing ``ir`` folder of that run. That failed run with ``--record``
   dropped three of release 1.4's rows from the clone's
   ``runs/signoff.csv``; the clone's copy was restored before part 3.
3. Commit 3b6d079 makes the patched copy and its synthesis before
   ``signoff-eco2``. The clone was moved to it (its other changes since
   df2799d are to CI, the records and the way the patched copies are
   made, with the same content) and ``signoff-eco2``,
   ``eco2-ir-columns`` and ``release-checksums`` were made again
   (76 minutes for the sign-off run).

The DRC deck on 199 of the top's 992 windows, about three minutes of one
core a window, is most of a top's run. In all the clean run took about
597 minutes of wall time, part of it beside other runs.

The sign-off runs gave, in order::

    SIGNOFF PASS dgr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dgr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dgr_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS dgr_tile_g1120: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dgr_top_g1120: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dgr_tile_spare: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dgr_top_spare: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL dgr_top_eco2 (not signed off): 17 passed; failed: design, bench, coverage, mutants, gatesim, size, equiv, rtl, macros, power, ir, levels, goals; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS dgr_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

The last line is part 3's run. Every sign-off run was made with
``--record``; apart from the failed run above, they left
``runs/signoff.csv`` unchanged. ``make release-checksums`` passed in part
2 for releases 1.0 to 1.3 (16 of 16 files of release 1.0, 8 of 8 of
release 1.1, 5 routed DEFs and 16 views of release 1.2, 7 routed DEFs and
16 views of release 1.3) and in part 3 with release 1.4's DEF and views
as well.

The drop at the SRAMs of release 1.3's top in this build
(``spare-ir-columns``) is 1.38% at the w-term table, the same as release
1.4's, on the routed DEF that release 1.3's record lists. Release 1.3's
record reads 1.29% there; that figure is not reproduced by its own
routed DEF in this sign-off version, and its run is not at hand.

Release 1.4's routed DEF, from the clean clone::

    a9a2e4232eca92ec5f70ae5055eedbc4b95d8f3ea0953d0a9ee5ff345f8311e5  dgr_top_eco2/results/6_final.def

Release 1.4's views, ``build/views_eco2`` of the clean clone (the GDS
carries its write time and is not compared by ``make release-checksums``)::

    fa576d4b0bddd5f84efb6df89f9c20636ecb83142a0a0cab76a8e902e5e9458d  views_eco2/dgr_tile/dgr_tile.gds
    42968d0c5beb491781657a9bf056836bb8170c03ca3e4efe41432156524f5de8  views_eco2/dgr_tile/dgr_tile.lef
    bf3397ac0efdbc96bc9b9649616a81942efc5d3e586f7357f9a9a24017f17aea  views_eco2/dgr_tile/dgr_tile.spef
    e7100e3431367711fb11cc8a86607bb1f1fa344a0f0ee2ace8e7b34da87f849c  views_eco2/dgr_tile/dgr_tile.v
    ce3bda1a9c16e2119d84836f9d8c41a398eaf64b4ae03a3be5e64dc7ca95e439  views_eco2/dgr_tile/dgr_tile_fast.lib
    7f7b38252678dfbd3f3a91e0d27bf977f5500d9ee032ecfaa96f3c19e5ad994c  views_eco2/dgr_tile/dgr_tile_func.sdc
    9331e792b42173645b98b77e044cc9692ddf3ebd82c383311b85096e74d28075  views_eco2/dgr_tile/dgr_tile_shift.sdc
    e7f50ae9e59670bb5b3b8861a74254a0b5d2f301be89853e92398f83cb74576c  views_eco2/dgr_tile/dgr_tile_slow.lib
    8f07057af7810989c049fa4b4d53723702c629f58d50b453445b06dec2fa8a9e  views_eco2/dgr_tile/dgr_tile_typ.lib
    77b0e8e33403ada2b69e809e79f33f583302e5db052a868a4f959a463f18cbe0  views_eco2/dgr_top/dgr_top.gds
    7d51d2f7985352aae8ae905a89fb74f2cc3ffdd2d759b11edea1b9b154bf0ce9  views_eco2/dgr_top/dgr_top.lef
    a81f51d0fab2ec7f2534538606cb8c32119a408b3dbb41f934e08ef934afac47  views_eco2/dgr_top/dgr_top.spef
    8edacbe250804c34fb34acc3000d3ec361808013f9435681313fafcc9e1430ac  views_eco2/dgr_top/dgr_top.v
    7933098ddd5d4d0346054c92ae8cf29c7230f47173fa27b2288c848e70c19bc3  views_eco2/dgr_top/dgr_top_fast.lib
    58b22ae533789640b60ce8c42113b573fa03da1b86048f649a05c928a4d47836  views_eco2/dgr_top/dgr_top_func.sdc
    c6496d26cb491bd14addb4910e9cfbe57b2ff823f342ff18839256a3c5a66322  views_eco2/dgr_top/dgr_top_shift.sdc
    dfb9e592044e0325690c0bed741bddcd1ba115dbdbe8fef896772478e6ca8c2e  views_eco2/dgr_top/dgr_top_slow.lib
    18afed3746532864c8a0433e18be3c796e856f1df1607b48b1ff8caefa554199  views_eco2/dgr_top/dgr_top_typ.lib

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Release 1.4 against release 1.3
   * - cells
     - none added, removed, resized or moved; sign-off ``frozen`` with
       ports, pins, pin order, outline, base layers and clock tree kept
   * - spares used
     - 11 gates and 1 flop of groups 01 to 03 (2 INV, NAND2, 3 NOR2,
       AOI21, 2 AO22 and the ``clk`` flop of group 02), out of 294
   * - nets
     - 24 with changed wiring, the connection list's: 7 tapped (wires and
       vias kept, a branch added), 7 rerouted (two old data nets and five
       tie nets), 10 new
   * - pins rewired
     - 32
   * - masks (``make mask-list``)
     - M1, V1, M2, V2, M3, V3, M4, V4 and M5 differ; V5 to M9 and every
       base layer are the same
   * - hand-off LEF of the top
     - byte-equal to release 1.3's, and so to release 1.0's; Liberty with
       the same pins and arcs

Mask list
~~~~~~~~~

From ``make mask-list`` (``build/dgr_top_eco2/reports/mask_list.txt``),
layers that differ, with the area of the XOR of the merged shapes::

    M1            19/0     9486567     9486587        0.0190  differs (dgr_top)
    M2            20/0     6049240     6049344        0.3005  differs (dgr_top)
    M3            30/0     4150130     4150287        0.5084  differs (dgr_top)
    M4            40/0     1674061     1674209        1.3607  differs (dgr_top)
    M5            50/0      733178      733244        1.5144  differs (dgr_top)
    V1            21/0    10359203    10359223        0.0156  differs (dgr_top)
    V2            25/0     2484016     2484080        0.0123  differs (dgr_top)
    V3            35/0     1022024     1022086        0.0134  differs (dgr_top)
    V4            45/0      537448      537500        0.0150  differs (dgr_top)

It fails release 1.2's top against release 1.3's, on the base layers and
on M6, M7, V5 and V6 (``make mask-list-fail``).

Before and after
----------------

Sign-off figures of the recorded runs (release 1.3 from ``make signoff``
of commit 29198e7, release 1.4 from the development build):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3
     - Release 1.4
   * - setup at sign-off, slow corner
     - +75.8 ps
     - +75.8 ps
   * - hold at sign-off
     - +8.4 ps
     - +8.3 ps
   * - ``out_ready`` into the output link, flow's timer, slow
     - +87.9 ps
     - +86.2 ps
   * - flat setup and hold
     - +24.3 ps, +8.3 ps
     - +24.3 ps, +8.3 ps (hold +23.4 ps slow)
   * - insertion and skew, slow and fast
     - 309.3 / 60.1, 208.1 / 49.7 ps
     - the same
   * - power on the workload
     - 165.8 mW
     - 165.8 mW
   * - drop at the SRAMs
     - 1.29% (1.38% on the same DEF in the clean clone's run)
     - 1.38%
   * - Liberty of the top, largest moves
     -
     - ``out_ready`` hold +26.8 ps, clk to ``out_valid`` +10.8 ps (slow),
       from the two ports' nets' new loads

Not covered
-----------

- The clean ``make signoff`` ran in three parts, and its last part ran at a later commit, which adds the
  missing prerequisite of ``signoff-eco2`` (section Clean clone). Release
  1.4's figures here come from the development build, whose routed DEF
  and views (the GDS aside) equal the clean clone's.
- The release run of ``dgr_top_eco2`` ran in the development build, not in
  the clean clone; both hold the same routed DEF. The sign-off command
  takes ``--release`` and ``--record`` only in separate runs.
- No mutant of the sign-off draw lies in release 1.4's new logic, and no
  draw aimed at it was run (``verification/mutants.rst``, section
  Release 1.4).
- The router re-made three minimum-area patches of the tapped net
  ``_07111_`` (two on M3, one on M5); its wires and vias stayed.
- The four-state check on a netlist leaves the scan outputs out.
- The model's tests check its own rules, not an RTL trace.
- The drop at the w-term table reads 1.38% against release 1.3's recorded
  1.29%. Release 1.3's own routed DEF reads 1.38% in the clean clone's
  sign-off run, so the change did not move it; why release 1.3's record
  reads 1.29% was not traced.
- CI passed on commit 4e2060a in 20.2 minutes, in one step of four
  lanes, beside a sign-off run of the top (44.6 minutes in two steps on
  commit 1a62e38, also shared); an unshared run was not timed.
