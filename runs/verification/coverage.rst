Coverage of the benches
=======================

Sign-off's coverage group was run on each level's RTL with every run of the
level's bench (``--only coverage``, four threads). The bar is 90% of lines
and of branches at each level.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines before
     - Lines after
     - Branches before
     - Branches after
   * - tile
     - 98.77% (402 of 407)
     - 99.75% (406 of 407)
     - 98.98% (290 of 293)
     - 99.66% (292 of 293)
   * - top
     - 99.39% (812 of 817)
     - 99.88% (816 of 817)
     - 98.80% (495 of 501)
     - 99.40% (498 of 501)

What was missed before::

    rtl/dgr_regs_core.sv:129          dgr_regs_core          else       if (fetch_go) begin
    rtl/dgr_regs_core.sv:137          dgr_regs_core          else       if (store_go) begin
    rtl/dgr_reset_sync.sv:30          dgr_reset_sync         cond_then  assign reset_out_n = scan_mode ? reset_in_n : !second_n;
    rtl/dgr_tile_drain.sv:90          dgr_tile_drain         elsif      if (above) begin
    rtl/dgr_tile_drain.sv:92          dgr_tile_drain         if         end else if (below) begin
    rtl/dgr_tile_phasor_table.sv:266  dgr_tile_phasor_table  case       default: value = 9'd0;

New tests
---------

No run saturated an output. Random pixels and phases add up like a random
walk, so the sums stayed far below 2\ :sup:`15` times the shift. The tile
bench's run ``saturation`` now drains three passes of one pixel repeated
with zero coefficients, so that the phase stays at 0 and the sums grow
coherently to about 16.7 million. At shift 0 the real parts saturate high and
the imaginary parts low, and at shift 9 they lie just inside the range.
At the top, run ``link_rate`` loads subgrid 1 with one pixel throughout and
gives tile 0 zero coefficients, which saturates both ways at shift 6. A
third pass on that subgrid gives every tile zero coefficients at shift 9,
which puts every result within 66 of a limit.

No run set ``scan_mode``. The top's run ``scan_mode`` holds it high with
``scan_en`` low and applies both resets through the bypass. A compute reset
cuts the first pass, and the pass after it is checked to its last word. It checks that each domain leaves reset at the second
rising edge after its port rises, that a word waiting on the link is taken
in the first cycle after the compute reset, and that a register access in
the first cycle after the configuration reset completes.

What remains uncovered after the new tests::

    rtl/dgr_regs_core.sv:129          dgr_regs_core          else  if (fetch_go) begin
    rtl/dgr_regs_core.sv:137          dgr_regs_core          else  if (store_go) begin
    rtl/dgr_tile_phasor_table.sv:266  dgr_tile_phasor_table  case  default: value = 9'd0;

The tile's own run leaves only the last of these.

Code that no legal input reaches
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Module
     - Line
     - Reason
   * - ``dgr_tile_phasor_table``
     - ``default: value = 9'd0;``
     - The table is read at the sine index (0 to 255) and at 256 minus it
       (1 to 256), so the indices 257 to 511 never occur.
   * - ``dgr_regs_core``
     - ``if (fetch_go) begin`` and ``if (store_go) begin``, the arms that
       wait
     - A ``WTERM`` access reaches ``FETCH`` only when the engine is idle,
       and ``wterm_busy`` holds off the next pass's priming, so the
       sequencer never reads the w-term table while the access waits in
       ``FETCH`` or ``STORE``.

These are proposed as coverage exclusions of the sign-off configurations.
