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
Figures below are from the ``make signoff`` run of commit @COMMIT@ on 8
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

@SIGNOFF@

The frozen comparison against release 1.0's routed DEF::

@FROZEN@

Before and after
----------------

@BEFOREAFTER@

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

@UNCHECKED@
