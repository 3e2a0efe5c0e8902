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

Not run in this release: the one ``make signoff`` from a clean clone that
builds every release and signs off all eight configurations. On this
machine it takes well over four hours (release 1.3's took 234 minutes for
seven configurations, and a whole sign-off of the top alone takes about
70 minutes here), which did not fit beside the development work; it is
the next run to make. ``make release-checksums`` now also compares
release 1.3's routed DEFs and views, and runs in that ``make signoff``;
``signoff run --release`` on ``dgr_top_eco2`` did not run either: the
recorded whole run took 87 minutes, and the release run follows the
clean ``make signoff``.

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
     - 1.29%
     - 1.38% (not traced)
   * - Liberty of the top, largest moves
     -
     - ``out_ready`` hold +26.8 ps, clk to ``out_valid`` +10.8 ps (slow),
       from the two ports' nets' new loads

Not covered
-----------

- The clean ``make signoff`` of all eight configurations, with its time,
  and ``make release-checksums`` after it, did not run (see above); the
  figures here come from the development build, whose release 1.3 DEF
  matched its record.
- ``signoff run --release`` on ``dgr_top_eco2`` did not run.
- The router re-made three minimum-area patches of the tapped net
  ``_07111_`` (two on M3, one on M5); its wires and vias stayed.
- The four-state check on a netlist leaves the scan outputs out.
- The model's tests check its own rules, not an RTL trace.
- The drop at the w-term table reads 1.38% against release 1.3's recorded
  1.29%, with the same power; the cause was not traced.
- CI passed on commit adc5276 in 63.6 minutes, beside the whole sign-off
  run and a layout build (``function-top-and-flow`` 2,187 s,
  ``function-tile-eco1-g1120`` 1,617 s, of which ``function-eco2-ci``
  980 s); an unshared run was not timed.
