Top of release 1.5: metal-only ECO for the output shift
=======================================================

Release 1.4's routed top (``build/dgr_top_eco2``, routed DEF as recorded
in ``release_1_4.rst``) rewired by ``flow/dgr_top_eco3/eco.tcl`` along the
generated connection list ``flow/dgr_top_eco3/connections.txt``: eight
spare flops, 12 AO22, 8 INV and 6 BUFx6f of groups 04 to 07 and 09 to 16
hold the output shift of each skid-buffer entry, and release 1.4's
select term moves from ``STATUS[28]`` to ``[29]`` (specification, section
Release 1.5). No cell is added, removed, resized or moved. The
development build rebuilt releases 1.0 and 1.3 and release 1.4's ECO from
their unchanged scripts: the routed DEFs of ``dgr_top_spare`` and
``dgr_top_eco2`` matched their records (``865475e2``, ``a9a2e423``).

Cause
-----

``dgr_link_in`` pushed ``control_shift`` into the queue when a command
left the skid buffer. The buffer stored kind and data but no shift, so a
command that waited there (behind a coefficient word for a running slot,
or as a seventeenth pass) took a ``CONTROL`` value written after its
transfer. The bench never wrote ``CONTROL`` while a command waited. The
new bench run ``shift_capture`` fails on release 1.4's copy with passes 1
and 19 wholly wrong (96 of 96 words each at CHANNELS 6, rounded with
shift 9 for 4 and 10 for 7), and passes with the RTL patch at CHANNELS 2,
4 and 6.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Run
     - Change
     - Result
   * - 1
     - the list with ``spare_valid`` and its complement tapped directly at
       each word group, listed nets on M2 to M7
     - routed with 0 violations; setup -84.3 ps in the ECO session on
       ``spare_valid`` to ``word_data[40]``: the INVx1 that drives the
       select tree took 19.3 fF of new branches and its slew reached
       306 ps
   * - 2
     - one spare BUFx6f each for ``spare_valid`` and its complement,
       beside the skid buffer
     - 0 violations, +62.6 ps setup and +8.3 ps hold (start +77.3 and
       +8.3); ``make eco3-wires`` failed on ten unlisted nets that the
       router moved aside on M3 to M7, held by dont_touch
   * - 3
     - the listed nets kept to M2 to M5, as in release 1.4
     - 0 violations, +61.9 ps; 74 unlisted nets moved aside, the clock net
       ``clknet_leaf_115_clk`` among them; discarded
   * - 4
     - run 2 again, the ten neighbours named in the wiring check, the
       rerouted-net bound at 81
     - routed DEF equal to run 2's (``de3280ae849f046c``); the sign-off
       run below

Run 2's routed DEF::

    de3280ae849f046ce5b523d5353fbc8d60e81639ec79dd0bcb943ab638c722a9  dgr_top_eco3/results/6_final.def

Paths of the change
-------------------

``make eco3-paths`` (functional constraints, one corner a session,
extracted wires), worst setup and hold in ps, release 1.4 then 1.5:

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Through or into
     - Slow, 1.4
     - Slow, 1.5
     - Fast, 1.4
     - Fast, 1.5
   * - ``_10980_`` (second entry's enable)
     - +83.2, +127.2
     - +68.5, +113.8
     - +270.2, +61.1
     - +261.6, +51.5
   * - ``_10282_`` (head's hold)
     - +145.0, +226.2
     - +95.1, +203.1
     - +452.6, +109.8
     - +430.7, +92.3
   * - spare-shift flops' D (groups 13 to 16), worst
     -
     - +156.0, +113.8
     -
     - +306.0, +51.5
   * - word-shift flops' D (groups 09 to 12), worst
     -
     - +122.6, +165.8
     -
     - +430.7, +69.5
   * - ``response_data[28]`` D
     -
     - +367.1, +127.5
     -
     - +634.3, +54.0
   * - ``response_data[29]`` D
     -
     - +300.1, +189.3
     -
     - +604.5, +84.7

``make eco3-block-slack`` gives the register block +169.0 ps, the
sequencer +123.1 ps and the output link +86.2 ps of setup at the slow
corner.

Sign-off
--------

The recorded run (``make signoff-eco3``, ``-j 8``, commit b92a6fb's
sources, 148 minutes beside two CI runs and the own checks below; the
sign-off DRC of 199 windows took most of it)::

    PASS  frozen       10 of 10 items passed
    PASS  slack        42 of 42 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS dgr_top_eco3: 30 passed; not applicable: antenna, rebuilt, faults, record

The worst setup path is ``in_valid`` to ``u_link_in.spare_data[0]`` D,
+61.4 ps, through the second entry's enable that the spare-shift bits
tap; release 1.4's worst was the same port path at +75.8 ps. Mutants:
30 of 30 of the general draw and 18 of 20 in control logic caught, one
more proved equivalent; the survivors 93 and 110 are release 1.0's. No
mutant of the draw lies in the new shift registers. Lines 99.879% (827 of
828), branches 99.407% (503 of 506).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4
     - Release 1.5
   * - setup, slow corner
     - +75.8 ps
     - +61.4 ps
   * - hold
     - +8.3 ps
     - +8.3 ps
   * - timed endpoints
     - 21,652
     - 21,668
   * - power on the workload
     - 165.8 mW
     - 165.8 mW
   * - wire length
     - 486,260 um
     - 488,354 um
   * - cell area, cells
     - 2,711.3 um2
     - 2,711.3 um2, the same cells
   * - synthesized cells of the patched copy (``files.synth``)
     - 10,926
     - 11,059
   * - cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 24
     - 0, 0, 0, 0; 81 (bound 81)

Own checks
----------

On the ECO's database in the development build, each passing:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - wiring (``make eco3-wires``)
     - 81 nets changed: the list's 71 and the ten named neighbours; tapped
       nets extended, one patch of ``_10981_`` re-made; nothing on V7 or
       above. It fails with two neighbours named only.
   * - mask list (``make eco3-mask-list``)
     - M1 to M7 and V1 to V6 differ; V7, V8, M8 and M9 and every base
       layer are the same
   * - spare check (``make spare-check-eco3``, ``make spare-check-eco3-fail``)
     - 10 items passed with both lists: 45 used spares (36 gates, 9
       flops), 133 listed pins on their nets; each of 13 planted faults is
       caught
   * - plan (``make eco3-plan``)
     - the generated list equals the committed one; it fails on a group
       whose spares release 1.4 uses
   * - flat timing, insertion and skew, accumulator file
     - +24.3 ps setup, +23.4 ps hold slow and +8.3 ps fast, as release
       1.4's; 309.7 and 60.0 ps slow, 208.4 and 49.6 ps fast; worst
       accumulator port +205.2 ps setup slow and +35.4 ps hold fast
   * - floorplan, outline, channels, SLVT
     - passed; 310.77 x 304.83 um; 11.976 um; SLVT 5.71%
   * - drop at the SRAMs (``make eco3-ir-columns``)
     - 1.38% at the w-term table, limit 2%
   * - scan shift (``make eco3-scan-shift``)
     - every chain, chain 8 with 3,430 flops and the used flops in place,
       no bit wrong
   * - patched bench on the netlist (``make eco3-bench-netlist``)
     - ``status_flag,shift_capture`` (88.4 s) and ``registers`` passed on
       the ECO's netlist
   * - four-state check (``make eco3-xcheck``, ``make signoff-eco3-xcheck-netlist``)
     - passed on the patched RTL and on the ECO's netlist
   * - flag edges, counter read (``make eco3-status-flag-edge``, ``make eco3-counter-read``)
     - 36 and 36 runs passed, with the patched copy's flag-edge bench
   * - views (``make eco3-views``, ``make eco3-views-check``)
     - read back and timed; the LEF equal to release 1.0's (``7d51d2f7``);
       the Liberty with release 1.4's pins and arcs, ``in_valid`` setup
       at most +1.6 ps
   * - release checksums
     - release 1.3's views, release 1.4's routed DEF and views and release
       1.5's as recorded

The picture (``strip.png``) shows the spine strip from y = 60 to 300 um
with the used spares of both releases in red: groups 16 to 05 from top to
bottom. Groups 01 to 04 lie south of it.
