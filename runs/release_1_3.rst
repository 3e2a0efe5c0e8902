Release 1.3
===========

Release 1.3 is release 1.2 (release 1.1's function with ``OUTPUT_STALLS``,
``clk`` at 893 ps) laid out again at both levels with spare gates and
flops in the rows, as the base for a later metal-only fix, on release
1.0's outline and pins (specification, section Release 1.3). Its design
is commit 29198e7. It was built and signed off once from a clean clone
of that commit, with an empty build folder and an empty home folder, on
8 threads (``make signoff THREADS=8``). The one run built releases 1.0,
1.1 and 1.2 from their unchanged sources and release 1.3's two levels,
made the views of all four releases, ran the whole sign-off of seven
configurations and every own check. It took 234 minutes, while
a CI run shared the machine for 18.3 minutes, and ended with::

    SIGNOFF PASS dgr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dgr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dgr_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS dgr_tile_g1120: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dgr_top_g1120: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dgr_tile_spare: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dgr_top_spare: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    make signoff: every step passed

The sign-off runs were made with ``--record``. The rows of the five
earlier configurations came out unchanged; the spare levels' rows are
new.

Earlier releases in the same run
--------------------------------

``make release-checksums`` compared releases 1.0, 1.1 and 1.2 with their
records: 16 views of release 1.0, 8 of release 1.1, and release 1.2's 5 routed DEFs and 16 views, every one as recorded (the GDS aside, which carries its write time and is judged again by sign-off). Release 1.2's views are now among the files
compared. The routed DEFs of this run::

    0b7905ffadec6348f9f9c6c6bf9a6fa9211b8629eed50d435b420c797bc32143  dgr_tile/results/6_final.def
    226229c25cfaee17507dafdade444dd2daa467d73b46edcf019a718755213aa5  dgr_top/results/6_final.def
    885a6645bfaf1e3f44f50ded49fcef0df0f218ebc1e6b8789b19c6466f8689d2  dgr_top_eco1/results/6_final.def
    870df6ec51257737671c1e50f585c0d6a7c2d936e59ad648e5b51f1193181de0  dgr_tile_g1120/results/6_final.def
    2168db5bf40141b35955f25e29e005a48f0527d0d9aeea2ef6087cb9905176c4  dgr_top_g1120/results/6_final.def
    1eed00e9518764fb65d60411c050950e646fc08f11beb953bf39a9d51dfeed1b  dgr_tile_spare/results/6_final.def
    865475e24ca9f43f4a6974fd1816066cc2d324f674c61403ff7bffc1733b9420  dgr_top_spare/results/6_final.def

The first five equal those of release 1.2's record.

Views
-----

``make spare-views`` wrote release 1.3's views to ``build/views_spare``
(SHA256SUMS there); the LEF of both levels is release 1.0's::

    bbc4da71cb059e9dea27288401fb02ecd05b1daa188644b45ce30ec5eaf0f41c  views_spare/dgr_tile/dgr_tile.gds
    42968d0c5beb491781657a9bf056836bb8170c03ca3e4efe41432156524f5de8  views_spare/dgr_tile/dgr_tile.lef
    bf3397ac0efdbc96bc9b9649616a81942efc5d3e586f7357f9a9a24017f17aea  views_spare/dgr_tile/dgr_tile.spef
    e7100e3431367711fb11cc8a86607bb1f1fa344a0f0ee2ace8e7b34da87f849c  views_spare/dgr_tile/dgr_tile.v
    ce3bda1a9c16e2119d84836f9d8c41a398eaf64b4ae03a3be5e64dc7ca95e439  views_spare/dgr_tile/dgr_tile_fast.lib
    7f7b38252678dfbd3f3a91e0d27bf977f5500d9ee032ecfaa96f3c19e5ad994c  views_spare/dgr_tile/dgr_tile_func.sdc
    9331e792b42173645b98b77e044cc9692ddf3ebd82c383311b85096e74d28075  views_spare/dgr_tile/dgr_tile_shift.sdc
    e7f50ae9e59670bb5b3b8861a74254a0b5d2f301be89853e92398f83cb74576c  views_spare/dgr_tile/dgr_tile_slow.lib
    8f07057af7810989c049fa4b4d53723702c629f58d50b453445b06dec2fa8a9e  views_spare/dgr_tile/dgr_tile_typ.lib
    d152b284d13148eefbd1ce4ae81638d3a5055aad5dece8d2e4546fed0e226752  views_spare/dgr_top/dgr_top.gds
    7d51d2f7985352aae8ae905a89fb74f2cc3ffdd2d759b11edea1b9b154bf0ce9  views_spare/dgr_top/dgr_top.lef
    a8c21e21724da2265087b0c42abacc6e66496b8173b2db81ba0cda7790b23a53  views_spare/dgr_top/dgr_top.spef
    d278e6d66b7a7a643250b5fe6bd2fb9b2df1fe919adede0f8d5367302e5993ed  views_spare/dgr_top/dgr_top.v
    eaeb45afdef069c8b4317e5a3920972c7ebbdd46689bdf4f7e39e77384f6bbff  views_spare/dgr_top/dgr_top_fast.lib
    ad9528686bb515b28fd58405f4053e90bc614cf9249c3df861003327a3ff1ad2  views_spare/dgr_top/dgr_top_func.sdc
    a50e88e1501d58d5b14428e5a0abf27aa61d07c6b6eae82a5cb3454a1b7a1981  views_spare/dgr_top/dgr_top_shift.sdc
    685ba71d0920be1bd2de447f1b94ad31b856b3305e91e7a9489e8f944b63e11e  views_spare/dgr_top/dgr_top_slow.lib
    e9b2a458ed543865b525a4f644903375598b1d3a5f881be5942f3cd39b76c4e0  views_spare/dgr_top/dgr_top_typ.lib

Spare levels
------------

The two levels were decided by the runs in ``dgr_tile_spare/closure.rst``
and ``dgr_top_spare/closure.rst``. The first sign-off of the top failed
``electrical``: the placement repair had hung the scan enables of ten
groups' spare flops on one net down the strip (355 ps of slew against
320 ps). The step after the tree now moves each spare flop's scan enable
to the net of the nearest scan flop of the design; both levels were
built again from the tree on.

Own checks on the spare levels
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - spare check (``make spare-check-top``, ``make spare-check-tile``)
     - every item passed on both routed levels; every planted fault
       caught (``make spare-check-faults``: 10 at the top, 9 in the
       tile); release 1.2's databases fail it (``make spare-check-fail``)
   * - flat timing
     - func slow +24.3 ps setup, inside a tile
       (``u_tile_2_1/operand_cosine[1]`` to ``cmul.imag_cosine[20]``), fast
       +215.0 ps; hold +23.4 ps slow and +8.3 ps fast (``cfg_wdata[25]``
       to ``u_regs.u_port.request_data[25]``); the port reference is the
       same register in the flat session and with the tiles as macros
       (0.00 ps apart). ``out_ready`` to ``word[87]`` reads +83.5 ps flat
       against sign-off's +83.8 ps, and to ``counter[81]`` +108.7 ps
       against +109.8 ps.
   * - insertion and skew
     - 309.3 ps and 60.1 ps slow, 208.1 ps and 49.7 ps fast (limits 595
       and 100); every tile instance with 3,678 registers
   * - accumulator file, every tile instance
     - worst port +205.2 ps setup and +84.6 ps hold slow, +536.5 ps and
       +35.4 ps fast
   * - drop at the SRAMs
     - 1.29% at the w-term table, limit 2%
   * - channels, SLVT, outline, floorplan
     - 11.976 um; top 5.71%, tile 9.39%; 310.77 x 304.83 um; macro
       slots, pin edges and supply layers as release 1.0's
   * - scan shift
     - all ten chains of the routed netlists: chains 0 to 7 of 7,356
       flops, chain 8 of 3,430 (16 spares), chain 9 of 92 (6 spares), no
       bit wrong
   * - four-state reset check
     - passed on release 1.2's RTL (``make spare-xcheck``), which holds no
       spares
   * - views
     - LEF of both levels equal to release 1.0's; Liberty with the same
       pins and arcs, read back at both corners (``make spare-views-check``)
   * - room for a fix
     - ``make spare-block-slack``: see ``dgr_top_spare/closure.rst``

Release runs
------------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time
   * - ``dgr_tile_spare``
     - ``SIGNOFF PASS dgr_tile_spare: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults``
     - 11.1 minutes
   * - ``dgr_top_spare``
     - ``SIGNOFF PASS dgr_top_spare: 30 passed; not applicable: frozen, antenna, rebuilt, faults``
     - 36.8 minutes

The sign-off command was run with its release bars on both spare levels,
in the clean clone's build folder, at 6 threads, while the own checks of
``make signoff`` went on (``signoff run signoff/LEVEL.toml --release``).
With the release bars the ``record`` check passes too: the figures match
the rows that ``make signoff`` wrote with ``--record``.

CI
--

CI ran on a clean clone of commit 29198e7 with an empty home folder:
``2 passed, 0 failed`` in 18.3 minutes, beside the sign-off runs of
``make signoff``. A clean clone of commit 6e07f73, whose CI steps are the
same, had taken 19.4 minutes beside a development build. Each step runs
two lanes side by side; the top's mutant check sets the time of the
first step.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step (time)
     - Lanes, with each target's time
   * - ``function-top-and-flow`` (769 s)
     - the top's lock, design, bench, mutant and coverage checks (727 s);
       beside them ``test`` (34 s), ``g1120-limits``, ``counter-read``,
       ``g1120-xcheck``, release 1.0's tile through placement with its
       checks, equivalence and early sign-off (128 s), ``top-early-synth``
       (75 s), ``top-floorplan-check`` (74 s), release 1.2's tile checks,
       equivalence and early sign-off (127 s), ``g1120-top-early-synth``
       (88 s), ``spare-fixes`` (5 s), the spare tile through placement with
       its floorplan and spare checks (56 s), ``spare-tile-equiv`` (23 s),
       ``spare-tile-early`` (77 s) and ``spare-top-early-synth`` (66 s)
   * - ``function-tile-eco1-g1120`` (323 s)
     - the tile's function checks (239 s), then the lock and design checks
       of both levels of releases 1.2 and 1.3 (18 to 20 s each) and
       ``model-test-eco1`` (5 s); beside them ``function-eco1-ci`` (277 s)

Not covered
-----------

- The spare check's figures are on the routed databases of this run; no
  metal-only fix has been made on the base yet, so the mapped fixes'
  timing (``make spare-fixes``) are estimates on local wires, and hold at
  the SRAM inputs with a group's buffers is shown only by that estimate.
- At the slow corner few data inputs of the output link (27 of 412) have
  room for a three-gate fix; a fix there must use one or two levels or
  land on a path with slack (``make spare-block-slack``).
- The four-state reset check runs on the RTL, which is release 1.2's, so
  it does not see the spare flops; their data inputs are tied low.
- The model's ``OUTPUT_STALLS`` tests check its rules; no handshake trace
  of the patched RTL's simulation is compared with it.
- The grade's GDS of each level is read only by sign-off's DRC and LVS.
- Flat port slacks are within about 8 ps of sign-off, since sign-off uses
  its own extraction.
- In the development build the top was once built again from its
  floorplan although the tile's views had the same content; the rebuild
  gave the same placement, and the cause was not found.
- Times were measured on a shared machine.
