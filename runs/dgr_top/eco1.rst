ECO 1: output-stall counter
===========================

Release 1.1 adds ``OUTPUT_STALLS`` at ``0x008`` as an ECO on the routed top
of release 1.0 (the plan is in the specification, section Release 1.1).
``make eco1-final`` runs it: the patched RTL is synthesized with the
release's settings (``make eco1-synth``), ``scripts/eco_cones.py`` takes the
fan-in cones of the new and changed registers from that netlist
(``make eco1-patch``), and ``flow/dgr_top_eco1/eco.tcl`` edits, places,
routes and repairs them on release 1.0's ``6_final.odb``. The stock final
report and GDS merge then run on the result in ``build/dgr_top_eco1``.
Figures below are from the ``make signoff`` run of commit b92f352 on 8
threads unless a line says otherwise.

Cone
----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Count
   * - registers added
     - 16 (``u_regs.u_core.counter[95:80]``, scan flops ``SDFHx1``)
   * - registers with a new cone
     - 17 (``response_data[15:0]``, ``response_error``)
   * - cone cells added
     - 272 combinational cells, 288 nets
   * - old cells removed
     - 99 (30 AO332, 20 AO32, 15 AO221, 2 BUFx3 and 32 others)
   * - repair
     - 1 hold buffer added, 8 new cells given another threshold voltage
   * - cells moved or resized among those kept
     - 0

Synthesis of the patched RTL gives 10,931 cells against the release's
10,863, and maps the whole design afresh: 1,652 of the release's registers
have a fan-in cone of another structure, although only 17 changed in
function. The script therefore takes the changed registers from the RTL
change, not from a structural comparison, and the equivalence check of
the final netlist against the patched synthesis shows that the list is
whole.

The new cells stand in the spine beside the register block and the output
link, at most 4.7 um from the mean place of the pins that they reach. The
16 flops follow ``u_regs.u_core.counter[19]`` on chain 8, which grows from
3,398 to 3,414 flops, and all hang on ``clknet_leaf_81_clk`` (265.3 ps at
the slow corner, 29 sinks before and 45 after).

.. image:: eco1_spine.png
   :alt: south end of the spine, with the ECO's cells in red

The picture shows the south end of the spine (x 128 to 183 um, y 0 to 64
um): the ECO's cells in red, the cells it kept in grey and the SRAMs'
outlines on both sides (``make eco1-picture``).

Sign-off
--------

The whole sign-off run of ``signoff/dgr_top_eco1.toml`` in ``make signoff``
ended with::

    SIGNOFF PASS dgr_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: bench_cycles_per_visibility=128 synth_cells=10931 power_mw=155.5
      setup_slack_ns=0.032953 hold_slack_ns=0.009342 timed_endpoints=21606

Equivalence of the final netlist with the patched synthesis passed, so
the 33 registers of the patch are the whole change. The ECO's goals::

    cells_added     289 (at most 308)
    cells_removed    99 (at most 110)
    cells_moved       0 (at most 0)
    cells_resized     0 (at most 0)
    nets_rerouted   697 (at most 800)

The frozen comparison against release 1.0's routed DEF::

    ports          0 changes
    pins           0 changes
    pin_order      0 changes
    outline        0 changes
    placement      0 changes (frozen.except allows the 99 removed cells)
    clock_tree     0 changes (frozen.except allows the 16 new flops as sinks)
    layer/V7       0 changes
    layer/M8       0 changes
    layer/V8       0 changes
    layer/M9       0 changes
    listed         0 frozen.except names that match no change

The exceptions are written into the configuration by
``make eco1-frozen-except`` from the ECO's own report, and the last item
shows that none of them is spare.

Before and after
----------------

Both databases come from the same ``make signoff`` run; release 1.0's
figures equal those of its own release record.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup, slow, sign-off (tiles by their Liberty)
     - +38.4 ps
     - +33.0 ps
   * - hold, sign-off
     - +9.3 ps
     - +9.3 ps
   * - flat setup, func, slow
     - +14.5 ps
     - +0.8 ps
   * - flat hold, fast
     - +9.0 ps
     - +9.0 ps
   * - insertion delay and skew, slow (``make top-insertion``)
     - 308.8 / 48.2 ps
     - 309.2 / 48.2 ps
   * - insertion delay and skew, fast
     - 204.8 / 39.3 ps
     - 205.2 / 39.3 ps
   * - clock slew at the typical corner, sign-off
     - 27.3 ps
     - 43.3 ps
   * - static drop, worst (at the w-term table)
     - 1.33%
     - 1.33%
   * - power at the workload, typical
     - 155.47 mW
     - 155.50 mW
   * - cell area of the top
     - 2,632.0 um2
     - 2,650.6 um2
   * - wire length
     - 486,368 um
     - 488,023 um
   * - scan chain 8
     - 3,398 flops
     - 3,414 flops

The worst flat path of release 1.1 runs from ``out_ready`` to
``u_regs.u_core.counter[92]``. Flat timing counts the port budget from a
tile flop about 24 ps later than sign-off does (see ``signoff.rst``,
section Worst flat paths of release 1.0), so the same path reads +33.0 ps
at sign-off, where the port's budget is judged. The clock slew rises
because ``clknet_leaf_81_clk`` now drives 45 sinks. It stays under the
60 ps limit, and the drop at every SRAM is the same to 0.01 mV.

What failed on the way
----------------------

The ECO was developed on a development build of release 1.0 and judged
by sign-off after each try.

- The first try repaired the new cells with every net estimated from
  placement. The whole design then looked 100 ps short, the repair gave
  up as out of reach, and sign-off found ``out_ready`` to
  ``counter[92]`` 19.2 ps short. The capturing flop stood on a leaf 40 ps
  earlier than the port budget's reference.
- Reading the sign-off constraints on top of the flow's in the ECO's
  session lost the port budgets' reference registers, and hold read
  -175 ps on paths that sign-off passes. The session now times with the
  flow's constraints alone, which leave ``scan_en`` free and so cover
  the shift paths too.
- With the flops spread over the nearest leaves, the counter's own
  increment path from ``counter[80]`` to ``counter[94]`` launched on a
  leaf 40 ps later than it captured and missed by 31.9 ps. All 16 flops
  now hang on the leaf with the latest arrival near them, and the repair
  runs on extracted routed wires, after a first route.
- Routing again every net of a new cell after the repair left 35 nets
  without wires where the global router made no new guide, which
  sign-off's parasitics check found. Only the nets of added or resized
  cells are routed again now, and the session's own extraction, which
  refuses opens, runs before fill.
- The new flops were first created under their netlist names, where the
  database keeps escaped brackets, so sign-off's power and drop analysis
  could not match the parasitics to them. They are now created as the
  database names its other flops.

What was not checked
--------------------

- The GDS of release 1.1 is read only by sign-off's DRC and LVS. No own
  check reads it back.
- The model has no timing of the output link and therefore no
  ``OUTPUT_STALLS``. The register is checked by the bench alone.
- A read of ``OUTPUT_STALLS`` while it counts is bounded by the bench's
  counts at the request and at the acknowledge, about 20 to 27 edges
  apart, because the interface specification does not say at which edge
  a read samples its register. Only the reads after traffic are exact.
- The ECO's floorplan check holds the layout to the slot rules, not to
  release 1.0's places; sign-off's frozen check does that.
- Flat timing counts port budgets from a tile flop, about 24 ps away from
  sign-off's reference, and its hold query through tile pins returned
  only paths inside one tile, so hold between tiles is not checked flat.
- The leaf that took the new flops drives its 29 other sinks later. Their
  paths are timed again by sign-off and flat timing, but the leaf was not
  chosen for least load.
