Top of release 1.3: spare-cell base
===================================

Release 1.2's top netlist (release 1.1's patched RTL synthesized at
893 ps, 10,900 cells) laid out again against the spare tile's views,
with release 1.2's settings, release 1.0's pins and sixteen spare groups
on the spine strip, created after global placement at the points of
``flow/dgr_top_spare/spares.txt``. ``make signoff`` of commit 29198e7
rebuilt it from a clean clone (``runs/release_1_3.rst``).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Build
     - Change
     - Result
   * - 1 (trial)
     - placed against release 1.2's tile views while the spare tile was
       routed
     - 294 spares in 16 groups, chains 8 and 9 of 3,430 and 92 flops (16
       and 6 spares), placed -13.3 ps as release 1.2 (-13.4 ps); the
       spare check passed on the placed DEF
   * - 2
     - against the spare tile's views
     - routed with no overflow; sign-off failed ``electrical`` alone:
       slew of 354.9 ps at ``spare_g10_ff_clk_1/SE`` and at 18 more pins
       of one net, limit 320 ps at the slow corner. The placement repair
       had hung the scan enables of the spare flops of groups 01 to 10
       on one net (``rebuffer619``, then ``load_slew7023``) down 140 um
       of the strip.
   * - 3
     - the step after the tree moves each spare flop's scan enable to the
       net of the nearest scan flop of the design, a leaf of the enable's
       buffer tree (``flow/common/spares_post_cts.tcl``); the tile was
       built again from its tree with the same step
     - electrical passed; sign-off failed only ``levels`` in the
       development build, where no run of the tile's own had judged the
       rebuilt tile's GDS yet, and with it the tiles' workload power read
       from Liberty alone (51.2 mW). ``make signoff`` runs the tile first.

Against release 1.2
-------------------

Sign-off figures of both ``make signoff`` runs (release 1.2 of commit
5fcbef3, release 1.3 of commit 29198e7) and the own checks named:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.3
   * - setup, slow corner
     - +88.0 ps
     - +75.8 ps
   * - hold
     - +7.7 ps
     - +8.4 ps
   * - clock latency and skew (sign-off)
     - 245.2 ps, 14.5 ps
     - 244.1 ps, 18.8 ps
   * - insertion and skew, every register (``make g1120-insertion``, ``make spare-insertion``)
     - 306.7 ps and 53.6 ps slow, 203.8 ps and 45.0 ps fast
     - 309.3 ps and 60.1 ps slow, 208.1 ps and 49.7 ps fast
   * - clock slew, typical corner
     - 29.6 ps
     - 29.4 ps
   * - power on the workload, typical corner
     - 165.2 mW
     - 165.8 mW
   * - static drop (sign-off), at the SRAMs
     - 1.38%, 1.38%
     - 1.38%, 1.29%
   * - placed cells, cell area
     - 17,787, 2,664.3 um2
     - 18,073, 2,711.3 um2 (294 spares, 33.4 um2)
   * - SLVT share, routed
     - 5.22%
     - 5.71%
   * - timed endpoints
     - 21,606
     - 21,650
   * - flat setup, slow corner
     - +30.3 ps
     - +24.3 ps

The spares add 294 cells and 33.4 um2; the rest of the top has 8 cells
fewer and 13.6 um2 more than release 1.2's. Setup falls by 12.2 ps: sign-off's worst path is now
``in_valid`` into ``u_link_in.spare_data[109]`` (+75.8 ps), where release
1.2's was ``out_ready`` into ``u_link_out.word[217]`` (+88.0 ps), within
the spread of a new placement of the strip; the register skew rose from
14.5 to 18.8 ps. The cause was not traced further. Power rises 0.6 mW, mostly the tiles' (156.2 mW against
155.7 mW), which carry 153 spares each. The top keeps every other figure
within a few picoseconds or tenths of a percent.

Spares by kind (``make spare-check-top``): sixteen groups of 2 INVx2,
2 NAND2x1, 2 NOR2x1, AOI21x1, OAI21x1, 2 AO22x1, XOR2x2, BUFx6f, HB1xp67,
HB2xp67, HB4xp67, one SDFHx1 on ``clk`` and TIELOx1 and TIEHIx1, with one
more SDFHx1 on ``cfg_clk`` in groups 01 to 06: 240 gates, 22 flops and 32
ties, 294 cells and 33.4 um2 (1.6% of the routed top's 18,073 cells).
Group centres lie 0.10 to 1.38 um from their planned points, the widest
spare 5.44 um from its group's centre, and the logic cell farthest from
a group 18.94 um from its centre (limit 20 um). The register block's
cells span y = 9.18 to 52.65 um, and groups 01 to 06 lie within 40 um of
them. The spare flops are sinks of ``clk`` 8 or 9 buffers deep and of
``cfg_clk`` 2 deep, and every one is on chain 8 or 9.

Room for a fix
--------------

``make spare-block-slack`` on the routed top (flow's timer, extracted
wires), data inputs of each block and how many have the slack that a
planned fix's cells add (about 150 ps of gates, 370 ps with hold
buffers):

.. list-table::
   :header-rows: 1
   :widths: 20 16 14 12 14 14

   * - Block, slow corner
     - Worst setup
     - Worst hold
     - Inputs
     - 150 ps or more
     - 370 ps or more
   * - register block
     - +181.1 ps
     - +32.5 ps
     - 295
     - 270
     - 95
   * - sequencer
     - +123.1 ps
     - +83.1 ps
     - 271
     - 162
     - 4
   * - output link
     - +87.9 ps
     - +39.1 ps
     - 412
     - 27
     - 7

At the fast corner every input of the three blocks has 150 ps or more.
The register block has room for a gate fix on 270 of its 295 inputs at
the slow corner. The output link's worst inputs are the ``word``
registers that ``out_ready`` reaches, the paths that set the top's
slack, and only 27 of its 412 inputs have room for three gates: a fix
there must use one or two levels.

Own checks
----------

Own checks of ``make signoff`` on the top's routed database, equal to
the development build's (same routed DEF):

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
     - 1.29% at the w-term table, limit 2% (the same DEF reads 1.38% in
       release 1.4's clean ``make signoff``, ``release_1_4.rst``)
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
     - ``make spare-block-slack``: see Room for a fix above

.. image:: routed.png
   :width: 600

The routed top of release 1.3 with the top's 294 spares marked (magenta
boxes on the spine's centre line); the tiles' own spares are inside
their abstracts and not drawn.
