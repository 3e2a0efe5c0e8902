Release 1.5
===========

Release 1.5 is release 1.4 with the output shift kept in each entry of
the input link's skid buffer from the word's transfer, and the metal
revision 2 in ``STATUS[31:28]``, made in metal alone on release 1.4's
routed top by rewiring spare cells (specification, section Release 1.5;
interface specification, sections Input link words and Register port).
The tile is release 1.3's spare tile as it stands. The level is
``dgr_top_eco3``; its run record is ``dgr_top_eco3/closure.rst``.

What was run
------------

The development build rebuilt releases 1.0 and 1.3 and release 1.4's ECO
from their unchanged scripts (the routed DEFs of ``dgr_top_spare`` and
``dgr_top_eco2`` matched their records, the first twice), made the ECO
from release 1.4's routed top and ran, on it:

- the whole sign-off of ``dgr_top_eco3`` with ``--record``, after a run of
  ``dgr_tile_spare``'s own (SIGNOFF PASS, its row unchanged)::

      SIGNOFF PASS dgr_tile_spare: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
      SIGNOFF PASS dgr_top_eco3: 30 passed; not applicable: antenna, rebuilt, faults, record

- the own checks of release 1.5, listed in ``dgr_top_eco3/closure.rst``.

Release 1.5's routed DEF::

    de3280ae849f046ce5b523d5353fbc8d60e81639ec79dd0bcb943ab638c722a9  dgr_top_eco3/results/6_final.def

Release 1.5's views, ``build/views_eco3`` (the GDS carries its write time
and is not compared by ``make release-checksums``)::

    ccf2e7933297cc1816fc73f3e4c1fd09a422d3e686ddc65bc0769acbabd15de1  views_eco3/dgr_tile/dgr_tile.gds
    42968d0c5beb491781657a9bf056836bb8170c03ca3e4efe41432156524f5de8  views_eco3/dgr_tile/dgr_tile.lef
    bf3397ac0efdbc96bc9b9649616a81942efc5d3e586f7357f9a9a24017f17aea  views_eco3/dgr_tile/dgr_tile.spef
    e7100e3431367711fb11cc8a86607bb1f1fa344a0f0ee2ace8e7b34da87f849c  views_eco3/dgr_tile/dgr_tile.v
    ce3bda1a9c16e2119d84836f9d8c41a398eaf64b4ae03a3be5e64dc7ca95e439  views_eco3/dgr_tile/dgr_tile_fast.lib
    7f7b38252678dfbd3f3a91e0d27bf977f5500d9ee032ecfaa96f3c19e5ad994c  views_eco3/dgr_tile/dgr_tile_func.sdc
    9331e792b42173645b98b77e044cc9692ddf3ebd82c383311b85096e74d28075  views_eco3/dgr_tile/dgr_tile_shift.sdc
    e7f50ae9e59670bb5b3b8861a74254a0b5d2f301be89853e92398f83cb74576c  views_eco3/dgr_tile/dgr_tile_slow.lib
    8f07057af7810989c049fa4b4d53723702c629f58d50b453445b06dec2fa8a9e  views_eco3/dgr_tile/dgr_tile_typ.lib
    d927ef4c6e7e3b65e67d497b139a2a6c877cf8574bc87dc605fc7818dce240ab  views_eco3/dgr_top/dgr_top.gds
    7d51d2f7985352aae8ae905a89fb74f2cc3ffdd2d759b11edea1b9b154bf0ce9  views_eco3/dgr_top/dgr_top.lef
    9d764d3865fd58dbdfd0bcf2ddb97d55c51ed5dde6c30138b87f862e80f8a606  views_eco3/dgr_top/dgr_top.spef
    bab5833bf54b727015e71cbdff2559a29c01194aaa5c3dd3d712563185b00b24  views_eco3/dgr_top/dgr_top.v
    c3863e9e432831b22814d47d2b22cc05f70569046e474175128938845bbcc95d  views_eco3/dgr_top/dgr_top_fast.lib
    00da913256ce61aa58101db0c5460e685f0a9d2ceabad5ccf9820cf12235f8f0  views_eco3/dgr_top/dgr_top_func.sdc
    c7c823561da4ac59b8b977cdc1068f73993577da9a67601de5c4320617d4ab19  views_eco3/dgr_top/dgr_top_shift.sdc
    2a6a1e35b0b0ff127c06dc8383a245b79622fee4111cc18076aea277c2c3196a  views_eco3/dgr_top/dgr_top_slow.lib
    195865c64693762c9af32b4becb147e10bff2b7870659ae3267539320be68c8f  views_eco3/dgr_top/dgr_top_typ.lib

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Release 1.5 against release 1.4
   * - cells
     - none added, removed, resized or moved; sign-off ``frozen`` with
       ports, pins, pin order, outline, base layers and clock tree kept
   * - spares used
     - 8 ``clk`` flops, 12 AO22, 8 INV and 6 BUFx6f of groups 04 to 07 and
       09 to 16, and release 1.4's ``spare_g01_ao22_1`` rewired
   * - nets
     - 81 with changed wiring: the connection list's 71 (18 tapped, 27
       rerouted, 26 new) and ten unlisted signal nets that the router
       moved aside on M3 to M7; no clock net
   * - pins rewired
     - 103
   * - masks (``make eco3-mask-list``)
     - M1 to M7 and V1 to V6 differ; V7, M8, V8, M9 and every base layer
       are the same
   * - hand-off LEF of the top
     - byte-equal to release 1.4's, and so to release 1.0's; Liberty with
       the same pins and arcs, ``in_valid`` setup up to +1.6 ps

Mask list
~~~~~~~~~

From ``make eco3-mask-list`` (``build/dgr_top_eco3/reports/mask_list.txt``),
layers that differ, with the area of the XOR of the merged shapes::

    M1            19/0     9486587     9486639        0.0546  differs (dgr_top)
    M2            20/0     6049344     6049627        1.2889  differs (dgr_top)
    M3            30/0     4150287     4150860        5.4724  differs (dgr_top)
    M4            40/0     1674209     1674789        3.2151  differs (dgr_top)
    M5            50/0      733244      733873        5.1217  differs (dgr_top)
    M6            60/0      219768      220338        4.4109  differs (dgr_top)
    M7            70/0       45006       45288       45.8734  differs (dgr_top)
    V1            21/0    10359223    10359275        0.0447  differs (dgr_top)
    V2            25/0     2484080     2484266        0.0502  differs (dgr_top)
    V3            35/0     1022086     1022350        0.0674  differs (dgr_top)
    V4            45/0      537500      537684        0.0599  differs (dgr_top)
    V5            55/0      142350      142574        0.0891  differs (dgr_top)
    V6            65/0       82462       82648        0.2089  differs (dgr_top)

Before and after
----------------

Sign-off figures of the recorded runs (release 1.4 from the clean
``make signoff`` of its record, release 1.5 from the development build):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4
     - Release 1.5
   * - setup at sign-off, slow corner
     - +75.8 ps
     - +61.4 ps (``in_valid`` into the skid buffer)
   * - hold at sign-off
     - +8.3 ps
     - +8.3 ps
   * - flat setup and hold
     - +24.3 ps, +8.3 ps (+23.4 ps slow)
     - the same
   * - insertion and skew, slow and fast
     - 309.3 / 60.1, 208.1 / 49.7 ps
     - 309.7 / 60.0, 208.4 / 49.6 ps
   * - power on the workload
     - 165.8 mW
     - 165.8 mW
   * - drop at the SRAMs
     - 1.38%
     - 1.38%

Not covered
-----------

- No ``make signoff`` from a clean clone has run with release 1.5, and no
  release run (``--release``) of ``dgr_top_eco3`` was made. The sign-off
  run and the own checks ran in the development build, which rebuilt
  releases 1.0 and 1.3 and release 1.4's ECO (the routed DEFs of
  ``dgr_top_spare`` and ``dgr_top_eco2``, and the views of releases 1.3
  and 1.4, as recorded); releases 1.1 and 1.2 were not rebuilt here.
- The router moved ten unlisted signal nets aside on M3 to M7; the wiring
  check names them. Kept to M2 to M5 it moved 74, a clock net among them
  (``dgr_top_eco3/closure.rst``, run 3).
- The taps on the skid buffer's enables cost 14.4 ps of the top's worst
  setup at sign-off (+75.8 to +61.4 ps). Loading ``spare_shift`` whenever
  the second entry is empty would avoid them; it is another RTL change and
  was not made (design review, R15-2).
- No mutant of the sign-off draw lies in the new shift registers, and no
  draw aimed at them was run. The bench case ``shift_capture`` fails on
  release 1.4's copy and passes on release 1.5's.
- The bench never writes ``CONTROL`` while both skid-buffer entries hold
  pass commands, nor covers the ``WTERM`` write that completes while a
  command waits in the skid buffer (design review, R15-3 and R15-7).
- The bench run ``back_to_back`` with seed 3 fails at CHANNELS 2 with
  ``clk`` at 893 ps in the simulator ("pass 1 started leaving 4104 cycles
  after pass 0, a pass takes 4096"), on release 1.4's copy as on release
  1.5's. Neither ``make test`` (943 ps) nor sign-off (CHANNELS 6) runs
  that case; its cause was not traced.
- The model's tests check its own rules; the model takes each link word at
  its transfer and has no skid buffer, so it cannot express a waiting
  command.
- The four-state check on a netlist leaves the scan outputs out.
- CI passed on commit 8f0024a in 37.9 minutes beside the sign-off run of
  ``dgr_top_eco3``, and alone on commit 7fbb488 in 43.3 minutes, over the
  20 minutes that it aims at; release 1.5's patched bench, whose bench
  model compiles on one core, set the time both times.
