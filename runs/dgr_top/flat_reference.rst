Flat timing with sign-off's port reference
==========================================

The top's port budgets count from the register nearest the mean clock
arrival (``at_mean_arrival`` in the constraints). Flat timing took that mean
over about 62,200 registers, 58,704 of them inside the tiles, so the
budgets of both releases counted from a tile flop 291 to 293 ps late at the
slow corner, while sign-off,
which times the tiles as macros, counts from one of the top's own
registers. The flat ``out_ready`` paths therefore read about 24 ps under
sign-off, and output paths about as much over it.

Fix
---

``make top-flat-timing`` and ``make eco1-flat-timing`` now run
``scripts/port_reference.tcl`` before each flat session. It reads the top's
routed netlist and parasitics with the tiles and SRAMs as macros by their
LEF and Liberty of that corner, sources the same constraints and writes
the register that ``at_mean_arrival`` returns for each clock, with its
early and late arrival. ``scripts/flat_timing.tcl`` then makes
``at_mean_arrival`` return that register whenever the constraints call it.
It reads back every port delay from the timer and fails when the port
delays of a clock do not all count from one register, or when that
register's arrival flat is more than 0.1 ps from the macros' session. Its
report gives both references, and the flat slack of the ``out_ready``
paths to ``u_regs.u_core.counter`` and the ``u_link_out.word`` enables
beside sign-off's slack at the same endpoint, taken from the sign-off run
of the level (``TOP_SIGNOFF_RUN``, corners SS and FF there).

The macros' session follows sign-off's choice of registers. Run once on
release 1.0 with sign-off's own parasitics in place of the flow's, it
chose sign-off's register (``u_broadcast.row_data[805]``, 257.9 ps midway
between early and late) and gave sign-off's +40.4 ps for ``out_ready`` to
``u_link_out.word[253]``. With the flow's parasitics, which the flat
session uses, the reference is another register, about 9 ps earlier.

References
----------

Both sessions named the same register for both clocks in every mode and
corner, 0.00 ps apart, and ``shift`` takes the same registers as ``func``
at each corner. The ``cfg_clk`` references are ``u_regs.u_port`` registers
(``request_data[13]`` and ``read_data[31]`` in release 1.0,
``request_data[27]`` and ``read_data[31]`` in release 1.1). Arrivals of the
``clk`` reference in ps, early and late with the 5% derates:

.. list-table::
   :header-rows: 1
   :widths: 12 8 40 10 10 20

   * - Release
     - Corner
     - ``clk`` reference
     - Early
     - Late
     - Sign-off's register
   * - 1.0
     - slow
     - ``u_sequencer.entry_shift[57]``
     - 230.2
     - 267.5
     - ``u_broadcast.row_data[805]``
   * - 1.0
     - fast
     - ``u_broadcast.row_data[1124]``
     - 148.6
     - 171.1
     - ``u_broadcast.row_data[110]``
   * - 1.1
     - slow
     - ``u_collect.row_capture[242]``
     - 230.6
     - 268.3
     - ``u_collect.row_capture[208]``
   * - 1.1
     - fast
     - ``u_broadcast.row_data[457]``
     - 149.0
     - 171.4
     - ``u_broadcast.row_data[278]``

Figures
-------

Worst setup and hold slack in ps, before and after, each mode and corner
one session on the routed databases of the releases:

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 14 14 46

   * - Release
     - Mode
     - Corner
     - Setup before / after
     - Hold before / after
     - Worst setup path after
   * - 1.0
     - func
     - slow
     - +14.5 / +33.1
     - +23.4 / +23.4
     - ``u_tile_1_3`` ``phase_unit.nterm[9]`` to ``w_high_product[24]``
   * - 1.0
     - func
     - fast
     - +204.6 / +223.9
     - +9.0 / +9.0
     - ``out_ready`` to ``u_link_out.word[253]``
   * - 1.0
     - shift
     - slow
     - +5,457.7 / +5,476.9
     - +23.4 / +23.4
     - ``in_valid`` to ``u_link_in.spare_data[89]``
   * - 1.0
     - shift
     - fast
     - +5,705.9 / +5,688.7
     - +9.0 / +9.0
     - ``u_tile_0_3`` ``phasor_unit.channel_sine[48]`` to ``scan_out[1]``
   * - 1.1
     - func
     - slow
     - +0.8 / +20.3
     - +23.4 / +23.4
     - ``u_regs.u_core.counter[80]`` to ``counter[92]``
   * - 1.1
     - func
     - fast
     - +200.3 / +220.4
     - +9.0 / +9.0
     - ``out_ready`` to ``u_link_out.word[253]``
   * - 1.1
     - shift
     - slow
     - +5,458.0 / +5,476.5
     - +23.4 / +23.4
     - ``in_valid`` to ``u_link_in.spare_data[89]``
   * - 1.1
     - shift
     - fast
     - +5,705.2 / +5,688.3
     - +9.0 / +9.0
     - ``u_tile_0_3`` ``phasor_unit.channel_sine[48]`` to ``scan_out[1]``

Hold is unchanged, since its worst paths lie inside one tile. The
``out_ready`` paths in ``func`` at the slow corner, in ps:

.. list-table::
   :header-rows: 1
   :widths: 10 40 16 12 12

   * - Release
     - Endpoint
     - Flat before
     - Flat after
     - Sign-off
   * - 1.0
     - ``u_link_out.word[253]``
     - +14.5
     - +37.9
     - +40.4
   * - 1.1
     - ``u_regs.u_core.counter[92]``
     - +0.8
     - +25.2
     - +33.4
   * - 1.1
     - ``u_link_out.word[253]``
     - +5.5
     - +30.0
     - +33.0

What remains between flat timing and sign-off is extraction. Sign-off
extracts the top again, and its references arrive about 9 ps later at the
slow corner and 7 ps later at the fast one than with the flow's
parasitics. The new worst flat path of release 1.1, the
stall counter's own increment from ``counter[80]`` to ``counter[92]``, reads
+20.3 ps in the macros' session too, and sign-off's worst path to that
endpoint is the ``out_ready`` path at +33.4 ps.

Failing inputs
--------------

Each of these made the check fail (release 1.1, ``func``, slow):

- a reference file that names a tile flop (``u_tile_0_0/operand_sample[38]``)
  with the macros' arrival: 26.89 ps apart, and ``out_ready`` to
  ``counter[92]`` at -1.7 ps;
- the right register with its late arrival 0.2 ps off: 0.20 ps apart, FAIL
  with every slack positive;
- a register that is not in the netlist: the constraints stop at the
  first ``at_mean_arrival``;
- no reference file, and a line that does not parse.

Not checked
-----------

``make signoff`` was not run with the change. The typical corner is not
timed flat. Sign-off's extraction of release 1.1 was not at hand, so the
8.2 ps between flat and sign-off on ``counter[92]`` was not traced to its
wires.
