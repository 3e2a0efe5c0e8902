Four-state reset check
======================

The requirements (section Verification and sign-off) ask for a short
four-state simulation in which no control output is unknown after reset.
``make xcheck`` runs one bench per level on the RTL in the simulator's
four-state mode, from registers that start unknown. The design's files come
from ``designs/NAME.json`` and the cell and SRAM models from ``tb/models``.
A level passes when its bench ends with ``BENCH PASS``. ``make test`` runs
both.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Level
     - Outputs
     - Judged
   * - top
     - ``in_ready``, ``out_valid``, ``scan_out``
     - 0 or 1 at every ``clk`` cycle from the second rising edge after
       ``rst_n`` falls, and 0 while the compute domain is in reset.
       ``out_data`` has no unknown bit while ``out_valid`` is high.
   * - top
     - ``cfg_ack``, ``cfg_error``, ``cfg_rdata``
     - 0 or 1 at every ``cfg_clk`` cycle from the second rising edge after
       ``cfg_rst_n`` falls, and ``cfg_ack`` and ``cfg_error`` 0 while the
       configuration domain is in reset.
   * - tile
     - ``res_data``, ``scan_out``
     - ``scan_out`` at every cycle. ``res_data`` from the result of the
       first read beat that comes once a drain's words are readable, until
       the next reset.

The tile has no valid or ready output. Its only functional output is the
result word, which the specification leaves undefined before the first drain
after a reset (section Tile bus, beat rule 6), so it is judged from the
first read of a drained word on.

The traffic follows the resets. At the top, a word waits on the input link
and a register access starts in the first cycle after each reset ends. The
register port reads ``ID``, writes ``CONTROL`` and reads ``STATUS`` while
the first pass runs to its last visibility with ``out_ready`` random, then
writes four ``WTERM`` words and reads one back. A compute reset
alone cuts the next pass with a register access in flight. After the
resynchronization a third pass runs to its last visibility, and a
configuration reset alone abandons an access. The tile bench runs a pass
drained at once, a pass with a held drain, and a pass cut by a reset, after
which the next pass starts with a coefficient beat in the first cycle. All
32 word indices are read after each drain.

Results
-------

::

    PASS  xcheck dgr_tile
    PASS  xcheck dgr_top
    xcheck tile: res_data judged in 16294 cycles of 41084
    xcheck top: 11 register acknowledges, 96 visibility words after the compute reset, 31824 cycles

Bad inputs
----------

Each bench was run on a scratch copy of the RTL made wrong on purpose.

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - RTL change
     - Level
     - Result
   * - ``held <= '0`` removed from the reset of ``dgr_link_out``
     - top
     - FAIL, ``out_valid`` unknown from the first cycle after the reset
       (cycle 30) to the end
   * - read ports not held off on the first pixel of a pass
       (``!pixel_first`` removed from ``read_pair``)
     - tile
     - FAIL, ``res_data`` unknown at every read of the first drain
   * - ``sequence_step <= '0`` removed from the reset of ``dgr_tile_drain``
     - tile
     - PASS

The lines that failed::

    ERROR cycle 30 (28000): in_ready 1, out_valid x
    ERROR cycle 31 (29000): in_ready 1, out_valid x
    ERROR cycle 12400: res_data xxxxxxxx
    ERROR cycle 12401: res_data xxxxxxxx

Weakness
--------

The last case passes, and the tile check can't see a missing reset in its
control state. Every control register of the tile is a shift register or a
flag loaded from the bus, so known bus inputs flush it within
``4 x CHANNELS + 2`` cycles of the reset, before any drain. A missing reset
there shows only as wrong timing of the beats still in flight, which the
tile bench's restart run checks against the reference (see the mutants
record).
