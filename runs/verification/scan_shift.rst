Scan shift simulation
=====================

The requirements (section Verification and sign-off) ask for a scan shift
simulation through every chain, which sign-off does not do.
``scripts/scan_shift.py`` reads a stitched netlist, follows each chain
backwards from ``scan_out[k]`` through buffers, inverters and hardened
blocks to ``scan_in[k]``, and writes the chain lengths and inversions for
``tb/dgr_scan_tb.sv``. The simulator then shifts a random pattern into every
chain at 100 MHz with ``scan_en`` high and no timing, from registers that
start unknown. Every bit must leave its chain exactly one chain length
later, inverted where the chain inverts. The shift runs for twice the
longest chain plus 64 cycles, and each output is checked from its chain's
length on, so at least the chain length plus 64 bits pass through every
flop and are compared.

The script fails without running the simulation when a chain can't be
followed (a constant, an undriven net, a cell other than a buffer or
inverter on the path), when a chain starts at another scan input, passes a
flop twice or mixes clocks, or when a flop stands on no chain. The cells are
simulated with the kit's own models. The kit has them for RVT only, so the
script writes a copy of each model the netlist uses, renamed to its flavour,
beside the run in ``build/verif``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Netlists and settings
   * - ``make scan-shift-tile``
     - ``build/dgr_tile/dgr_tile_placed.v`` (``SCAN_TILE_NETLIST``),
       clock ``clk``, ``scan_en`` and ``rst_n`` held high
   * - ``make scan-shift-top``
     - ``build/dgr_top/dgr_top_placed.v`` (``SCAN_TOP_NETLIST``) with the
       tile's netlist for every tile, clocks ``clk`` and ``cfg_clk``,
       ``scan_en``, ``scan_mode`` and both resets held high

The four flops of the two reset synchronizers stay off the chains, because
they have an asynchronous set or reset and the kit has no such scan flop.
In ``scan_mode`` the reset ports bypass them.

Results
-------

Both levels were run on the placed and stitched netlists.

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Flops
     - Inverting
     - Clock
     - Bits checked
     - Wrong
   * - tile
     - 0
     - 1,834
     - no
     - ``clk``
     - 1,900
     - 0
   * - tile
     - 1
     - 1,835
     - yes
     - ``clk``
     - 1,899
     - 0
   * - top
     - 0 to 7 (each)
     - 7,338
     - no
     - ``clk``
     - 7,402
     - 0
   * - top
     - 8
     - 3,398
     - no
     - ``clk``
     - 11,342
     - 0
   * - top
     - 9
     - 86
     - no
     - ``cfg_clk``
     - 14,654
     - 0

The tile has 3,669 flops, all on its chains. The top has 62,192 with its
sixteen tiles, and 62,188 of them are on chains. Each of the top's chains 0
to 7 holds both chains of two tiles, 2 x (1,834 + 1,835) flops.

Gated clocks and clock buffers add delta cycles in a simulation without
delays, which could let a bit pass two flops in one edge. To test for that,
every third flop of a copy of the tile's netlist was clocked through three
buffers in series. The shift still passed.

Bad inputs
----------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Input
     - Result
   * - tile netlist with the SI pin of ``bus_ctrl[1]`` tied to 0
     - the script fails: ``chain into scan_out[0] starts at a constant
       after 1478 flops``
   * - the same netlist, simulated with the good netlist's chain lengths
     - FAIL, 968 of 1,900 bits wrong on chain 0
   * - tile netlist with the SE pin of ``bus_ctrl[1]`` tied to 0
     - the script passes, the simulation fails: 968 of 1,900 bits wrong on
       chain 0
   * - a tile netlist that does not exist
     - the script fails: ``no netlist``, and make stops
   * - good tile netlist with ``scan_en`` held low
     - FAIL, 932 of 1,900 bits wrong on chain 0 and all 1,899 unknown on
       chain 1

The lines that failed::

    ERROR dgr_tile: chain into scan_out[0] starts at a constant after 1478 flops
    ERROR chain 0, cycle 1843: scan_out 0, expected 1
    chain 0: 1834 flops, 1900 bits checked, 968 wrong
    ERROR chain 1, cycle 1835: scan_out x, expected 1

Not checked
-----------

Shift timing and hold are left to sign-off's timing in mode ``shift``. The
check runs on the placed netlists. It should be run again on the routed
netlists (``SCAN_TILE_NETLIST`` and ``SCAN_TOP_NETLIST``), since clock tree
and repair buffers land on the chains there.
