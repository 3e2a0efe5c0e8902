Conger-DGR specification
========================

Conger-DGR is the image-domain degridder engine of the imaging
accelerator. It takes corrected 32 x 32 subgrids and pass descriptors
from the preparation partition and returns visibilities. It is built in
ASAP7 as one hard macro closed at 1.06 GHz (943 ps). Sixteen identical
tiles do the arithmetic. The top holds seven SRAMs, the pass sequencer,
the broadcast pipeline, result collection, both links and the register
port. The tile is hardened once and placed sixteen times. Ports,
registers and link formats are given in the interface specification.

Function and rates
------------------

A pass takes one subgrid, sixteen timesteps (one per tile) and
``CHANNELS`` channels. ``CHANNELS`` is 2, 4 or 6, and is 6 in this
design, the legal setting nearest the planned tile size (the counts of
each setting are recorded with the first synthesis run in runs/). It is
set in the package ``dgr_pkg`` and read by both levels.

The sequencer broadcasts one pixel every pixel period of ``2 x CHANNELS``
cycles, so a pass takes ``1,024 x 2 x CHANNELS`` cycles (12,288 at six
channels). In cycle ``j`` of a pixel period each tile multiplies the
phasor of channel ``j / 2`` by polarizations ``2 (j mod 2)`` and
``2 (j mod 2) + 1``. Each tile therefore does two complex
multiply-accumulates per cycle, and the engine 32. A pass yields
``16 x CHANNELS`` visibilities, so the engine returns one visibility per
128 cycles for every legal ``CHANNELS``. Passes run back to back with no
idle cycle between them.

Throughput is measured at the ``out_`` link in the top testbench's
workload run, which has at least four passes back to back with
``out_ready`` held high. The figure (cycles per visibility) is the number
of cycles from the first visibility word of the first of these passes to
the first visibility word of the last, divided by the visibilities of all
passes but the last. Passes with no idle cycle between them give 128.0,
and the goal is at most 128. At ``CHANNELS`` 6 the workload gives 128.000.
At 2 and 4 the passes still end exactly a pass length apart, but the
collector's reads yield to the next pass's coefficient preload, so the
first word of a pass can come a few cycles early or late (79 to 87 cycles
after the pass ends at 2 channels) and the figure reads 127.984 and
127.996.

Arithmetic
----------

The reference model (``model/dgr_model.py``) is the definition of every
result. The rules below are the ones it implements.

Coefficients. Each field is 18-bit two's complement. For channel ``c``
the terms are ``u_c = u0 + c du``, ``v_c = v0 + c dv`` and
``w_c = w0 + c dw``, each wrapped to 18 bits.

Phase. Pixel ``k`` (0 to 1,023) lies at column ``x = k mod 32`` and row
``y = k / 32``. Its direction cosine term ``n_k`` is 16-bit two's
complement, with 15 fraction bits, taken from the w-term table. The phase
in 20-bit turns is::

    phase = (u_c x + v_c y + floor(w_c n_k / 2^15)) mod 2^20

Phasor. The top ten bits of the phase, ``i = phase >> 10``, select the
phasor. With ``T[m] = floor(511 sin(pi m / 512) + 0.5)`` for
``m = 0 .. 256`` (IEEE double arithmetic), ``q = i >> 8`` and
``j = i mod 256``:

.. list-table::
   :header-rows: 1

   * - ``q``
     - cosine ``C``
     - sine ``S``
   * - 0
     - ``T[256 - j]``
     - ``T[j]``
   * - 1
     - ``-T[j]``
     - ``T[256 - j]``
   * - 2
     - ``-T[256 - j]``
     - ``-T[j]``
   * - 3
     - ``T[j]``
     - ``-T[256 - j]``

Both components are 10-bit two's complement (-511 to 511).

Product. For a pixel component pair ``(a, b)`` (real, imaginary) the
product with the phasor is ``re = a C - b S`` and ``im = a S + b C``. Each
is rounded half-up to 17 bits: ``(x + 512) >> 10``, an arithmetic shift.

Accumulation. Entry ``4c + p`` of a tile holds the 27-bit real and 27-bit
imaginary sums of channel ``c`` and polarization ``p``. The first pixel of
a pass writes its product alone. ``|C| + |S|`` is at most 723 in this
table, so a rounded product is at most 23,136 in magnitude and 1,024 of
them fit in 27 bits.

Output. With shift ``s`` (0 to 15), each 27-bit sum ``a`` becomes
``(a + 2^(s-1)) >> s`` (no rounding term when ``s`` is 0), saturated to
-32,768 and 32,767.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``dgr_link_in``
     - Registers the ``in_`` link in a two-entry skid buffer and sorts
       words by kind. Keeps the link framing, the subgrid numbers and the
       written-pixel count, and resynchronizes after a compute reset.
   * - ``dgr_sequencer``
     - Pass queue of sixteen entries, raster read of the subgrid and
       w-term tables, the two subgrid interlocks, pass turnaround and the
       coefficient preload of the next pass.
   * - ``dgr_broadcast``
     - Spine pipeline that carries the tile bus to every tile: one centre
       register and one row register per row and side.
   * - ``dgr_collect``
     - Reads each tile's result buffer over the tile bus and writes one
       128-bit word per visibility into the output buffer.
   * - ``dgr_link_out``
     - Reads the output buffer and drives the ``out_`` link from
       registers.
   * - ``dgr_regs``
     - Register port on ``cfg_clk`` and its handshake into the compute
       domain, ``CONTROL``, ``STATUS``, counters and w-term table access.
   * - Wrappers
     - ``dgr_sram_256x128``, ``dgr_sram_256x64``, ``dgr_clock_gate``,
       ``dgr_sync`` (two-flop synchronizer), ``dgr_reset_sync``.

Memories
~~~~~~~~

All SRAMs are single-port kit macros on ``clk``, read one cycle after the
address is registered.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macros
     - Contents and address
   * - Subgrid buffer
     - 4 x ``fakeram_256x128``
     - pixel ``k`` in macro ``k / 256`` at address ``k mod 256``
   * - Phase-increment table
     - 1 x ``fakeram_256x128``
     - slot ``s``, tile ``t`` at address ``16 s + t``, bits as in the
       coefficient word ``[107:0]``
   * - w-term table
     - 1 x ``fakeram_256x64``
     - ``n`` of pixel ``k`` at address ``k / 4``, bits
       ``[16 (k mod 4) + 15 : 16 (k mod 4)]``
   * - Output buffer
     - 1 x ``fakeram_256x128``
     - visibility words, a circular buffer of 256

Subgrids and interlocks
~~~~~~~~~~~~~~~~~~~~~~~

The subgrid buffer holds one subgrid, written in place. Subgrids are
numbered modulo 4. The loader's number advances at every first-pixel
word, and the command path's number at every flagged pass command. Each
queued pass keeps the number of its subgrid, its slot and its output
shift.

Pixel ``k`` counts as written for a pass on subgrid ``q`` when the loader
is past ``q`` (``(L - q) mod 4`` is 1 or 2), or is on ``q`` with a
written-pixel count above ``k``. Otherwise the sequencer leaves the pixel
period empty and tries ``k`` again in the next period. One count cannot
serve two subgrids: with a single count, a loader that moves to a third
subgrid while the second is still being read makes the second's pixels
look unwritten, and both sides then wait for each other.

The write of new pixel ``k`` waits until every queued or running pass on
an older subgrid has read pixel ``k``. Passes on older subgrids are ahead
in the queue, so only the running pass and the pass after it need to be
checked. The write is held while the pass after the running one is on an
older subgrid, or while the running pass is on an older subgrid and has
not yet read pixel ``k``.

Tile
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``dgr_tile_phase``
     - Running and shadow coefficient sets; forms each channel's phase,
       one pixel ahead of the multipliers.
   * - ``dgr_tile_phasor``
     - Sine and cosine lookup from the quarter-wave table.
   * - ``dgr_tile_cmul`` (two)
     - 16-bit complex pixel component times 10-bit phasor, rounded to 17
       bits.
   * - ``dgr_tile_accfile``
     - ``4 x CHANNELS`` entries of 54 bits in flip-flops, three read ports
       and two write ports, one clock gate per entry.
   * - ``dgr_tile_drain``
     - Reads finished sums, shifts, rounds and saturates them, and holds
       them in a result buffer of ``4 x CHANNELS`` 32-bit words.

Tile bus
~~~~~~~~

Every tile sees the same broadcast, delayed equally by the spine. The tile
registers all its ``bc_`` inputs, and drives ``res_data`` from a register.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - Compute clock
   * - ``rst_n``
     - in
     - Synchronous reset, active low, from the top's reset pipeline
   * - ``bc_tile_id[3:0]``
     - in
     - Tile index ``t = 4R + S``, tied at the top
   * - ``bc_valid``
     - in
     - A beat is present
   * - ``bc_kind[1:0]``
     - in
     - 0 pixel, 1 coefficient, 2 drain, 3 read
   * - ``bc_ctrl[9:0]``
     - in
     - Pixel and drain beat controls, below
   * - ``bc_index[9:0]``
     - in
     - Pixel beat: index of the next pixel; read beat: word index in
       ``[4:0]``
   * - ``bc_data[143:0]``
     - in
     - Pixel beat: pixel in ``[127:0]``, ``n`` of the next pixel in
       ``[143:128]``; coefficient beat: coefficient word ``[111:0]``
   * - ``res_data[31:0]``
     - out
     - Result word chosen by the latest read beat
   * - ``scan_en``
     - in
     - Scan shift enable and clock-gate test enable
   * - ``scan_in[1:0]``
     - in
     - Scan chain inputs
   * - ``scan_out[1:0]``
     - out
     - Scan chain outputs, tied low in the RTL

.. list-table:: ``bc_ctrl`` of a pixel beat
   :header-rows: 1
   :widths: 14 16 70

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``pixel``
     - ``bc_data[127:0]`` is a pixel to accumulate; 0 makes a priming
       beat that only carries the next pixel
   * - 1
     - ``first``
     - The pixel is pixel 0 of its pass; its products are written alone
   * - 2
     - ``last``
     - The pixel is pixel 1,023 of its pass
   * - 3
     - ``drain_now``
     - With ``last``: every result buffer is free, so the drain follows
       this pixel at once
   * - 4
     - ``next``
     - ``bc_index`` and ``bc_data[143:128]`` give the next pixel
   * - 5
     - ``next_new``
     - The next pixel is pixel 0 of a new pass: the shadow coefficient
       set becomes the running set before its phase is formed. Set only
       with ``next``
   * - 9:6
     - ``shift``
     - Output shift of the pass being drained (with ``drain_now``, and in
       a drain beat)

Beat rules, counted in cycles at the tile pins:

1. Pixel beats (priming ones too) are at least ``2 x CHANNELS`` cycles
   apart. A period with no pixel beat is an empty period, which the tile
   skips.
2. The phase of the next pixel is formed from the ``next`` fields of the
   latest pixel beat and is used by the following pixel beat with
   ``pixel`` set.
3. A coefficient beat loads the shadow set of the tile whose
   ``bc_tile_id`` equals the word's ``tile`` field. The sixteen
   coefficient beats of a pass come after the beat with ``next_new`` of
   the previous pass and before the pass's own ``next_new`` beat.
4. A pass ends with a ``last`` pixel beat. With ``drain_now`` the drain
   follows at once and the next pass's first pixel beat may come one
   period later. Without it, the sums stay in the accumulators until a
   drain beat, which comes at least ``4 x CHANNELS`` cycles after the
   ``last`` beat. The next pixel beat with ``pixel`` set comes at least
   ``2 x CHANNELS`` cycles after the drain beat.
5. A drain's result words are readable from 64 cycles after the beat that
   started it until the next drain starts. Word ``4c + p`` holds channel
   ``c``, polarization ``p``, real part in ``[15:0]``.
6. A read beat in cycle ``n`` puts word ``bc_index[4:0]`` on ``res_data``
   from cycle ``n + 2`` until the next read beat changes it. An index of
   ``4 x CHANNELS`` or more gives 0. Before the first drain after a reset
   the words are undefined.
7. Coefficient and read beats may use any cycle that carries no other
   beat.

Accumulator schedule and drain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Entry ``4c + p`` is touched once per pixel period, every ``2 x CHANNELS``
cycles, which is four cycles at the smallest setting. In cycle ``j`` of a
period, entries ``2j`` and ``2j + 1`` are read into registers by read
ports 0 and 1, added to the products in the next cycle, and written by
write ports 0 and 1 in the cycle after that. The loop is three cycles
long, so one design serves every legal ``CHANNELS`` without a bypass.

Let the last pixel's write of pair ``j`` fall in cycle ``W + j``. Each
value lives exactly ``2 x CHANNELS`` cycles, so read port 2 alone would
have ``4 x CHANNELS - 1`` cycles for ``4 x CHANNELS`` entries. On a drain
that follows the last pixel at once, entry 0 is taken from write port 0's
add register in cycle ``W`` and entries 1 onwards through read port 2 in
cycles ``W + 1`` onwards. Entry ``i`` is final from cycle
``W + i / 2 + 1`` and is overwritten by the next pass in cycle
``W + 2 x CHANNELS + i / 2``, so every read falls inside its window. The
last entry is read in the cycle of its overwrite and sees the old value.

A drain that starts later, on a drain beat, reads every entry through
read port 2, entry 0 first. By then the add register has taken the sums
of the later pairs and no longer holds entry 0.

The sequencer sets ``drain_now`` only when the collector has read every
word of the previous drain. Otherwise it holds the turnaround, counts it
in ``TURNAROUND_HOLDS``, and sends a drain beat once the collector is
done. With no pass queued, it sends the drain beat as soon as the
collector is done.

Broadcast latency
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Place
     - Step
   * - 0
     - spine
     - address registered into the four subgrid macros
   * - 1
     - spine centre
     - SRAM data selected and registered (centre register)
   * - 2
     - spine, each row and side
     - row register
   * - 3
     - tile
     - input register at the tile boundary
   * - 4 to 5
     - tile
     - operand registers at the multipliers

Clocks and resets
-----------------

``clk`` clocks the tiles and the top's datapath, and ``cfg_clk`` the
register port alone. Accesses that reach the compute domain cross by a
four-phase request/acknowledge handshake, with two-flop synchronizers on
the request and acknowledge and the address and data held stable, so no
multicycle or false path is needed inside a clock.

Each reset port feeds a reset synchronizer in its domain
(``dgr_reset_sync``), whose output is asserted asynchronously and released
after two edges. Two plain registers follow it. Their output is the
domain's reset, used by the logic and by the port gates, so that
assertion also follows a clock edge. Registers use synchronous reset,
since the kit's scan flip-flops have none, and only control state is
reset. In ``scan_mode`` each synchronizer is bypassed by its reset port.
The tiles' ``rst_n`` comes from the top's reset through the row
registers.

Clock gates (``dgr_clock_gate``) sit on each accumulator entry, on the
running and shadow coefficient sets, on the pixel registers and on the
result buffer. Every gate has its test enable on ``scan_en``.

Test
----

Both levels have full scan, in chains of one clock domain each. Flops are
swapped for scan flops after floorplan and stitched by location after
global placement. Each tile has two chains. At the top, chain ``k`` (0 to
7) runs through tiles ``2k`` and ``2k + 1`` (``t = 4R + S``), both chains
of each; chain 8 holds the top's ``clk`` flops and chain 9 its ``cfg_clk``
flops. ``scan_en`` selects shift, and every clock runs at 100 MHz in mode
``shift``.

Floorplan
---------

The block is a central spine with two columns of four tiles on either
side. Data enters from the north over the spine, flows through the SRAMs,
the sequencer and the row registers to the tiles, and returns through the
collector and the output buffer to the south edge. Lengths below are in
um. The top's floorplan script (``flow/dgr_top/floorplan.py``) computes
every figure from the tile's and the SRAMs' abstracts, and the tile's
outline script takes its row height from the same script.

Spine. Two SRAM columns face a central logic strip of 30 um that holds the
top's own cells. The macros' pins are all on one long edge, on M4, so the
west column is mirrored and every pin faces the strip. The columns are
balanced in height:

.. list-table:: SRAM columns, north to south
   :header-rows: 1
   :widths: 15 55 30

   * - Column
     - Macros
     - Height with halos
   * - west
     - ``sg0``, ``sg1``, ``sg2``, w-term table
     - 3 x 84 + 42 + 5 x 2.16 = 304.8
   * - east
     - ``sg3``, phase-increment table, output buffer
     - 3 x 84 + 4 x 2.16 = 260.64

The west column sets the block height, 304.83 um on the row grid. In the
east column ``sg3`` stands level with ``sg0``, so both are read with the
same wires, the output buffer stands at the south edge next to the
``dgr_link_out`` logic and the ``out_`` pins, and the phase-increment
table is centred between them. Between macros of one column there is
one halo of 2.16 um, because a wire to a macro's lowest pin broke M4
spacing to an abutted neighbour. The macros block M1 to M4, and M5 and M7
are vertical, so a wire crosses a column east to west on M6 over the
macros, or on M2, M4 and M6 where the east column leaves room between
its macros.

Tile rows. Rows 0 and 2 are flipped about the x axis and the east tiles
are mirrored about the y axis, so the pin band of every tile faces the
spine and lies at channel A (rows 0 and 1) or channel C (rows 2 and 3).
Channels A and C carry the outer tiles' buses and are 12 um, the
specification's limit for a plain channel. Channel B, between rows 1 and
2, carries no bus and takes what is left of the height, at least 4.32 um
(two halos). The tile height is the largest that fits the block height
with its core on the 0.27 um row grid::

    tile height <= (304.83 - 2 x 2.16 - 2 x 12 - 4.32) / 4 = 68.05
    tile height  = 2 x 1.08 + 244 x 0.27 = 68.04
    channel B    = 304.83 - 2 x 2.16 - 2 x 12 - 4 x 68.04 = 4.35

Each tile's pins must lie on the top's M4 tracks (0.012 + 0.048 n). The
floorplan script therefore moves each tile row by less than one track
toward its channel until every pin is on a track, in the row's own
orientation. Rows 0 to 3 then stand at 234.624, 154.608, 82.176 and 2.16,
channels A and C come to 11.976 um and channel B to 4.392 um. Every SRAM
stands on a multiple of 0.048 um as well, so its pins are on tracks too.

Tile width. The tile's core takes its synthesized area at the 58%
starting utilization. At ``CHANNELS`` 6 synthesis gives 2,007.4 um2, so
the core needs 3,461.1 um2, which on a 65.88 um core is 52.54 um, or
52.542 um on the 0.054 um site grid. With its 1.08 um margins the tile is
54.702 x 68.04 um (3,721.9 um2, against the die-area goal of 3,800 um2).
The tile's aspect follows from the row height and is not held to the
block's rule.

Column channels. Every tile signal leaves its pin band on a vertical
track of M3, M5 or M7 in the channel beside it. A tile has 210 signal
pins, and at half of those tracks in use a channel is 6.588 um. The same
width serves the channel between an inner tile and its SRAM column.

.. list-table:: Block outline
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Derivation
   * - width
     - 2 x 1.08 (edges) + 4 x 54.702 (tiles) + 4 x 6.588 (column channels)
       + 2 x 16.72 (SRAM columns) + 30 (strip) = 310.76, 310.77 on the
       site grid
   * - height
     - the west SRAM column, 304.8, 304.83 on the row grid
   * - outline
     - 310.77 x 304.83 um, 94,732 um2, aspect 1.019

A near-square block is taken here as one whose long side is at most 1.1
times its short side. The rule is the block's. The die-area goals are
105,000 um2 for the block and 3,800 um2 for the tile.

Crossings. Row pitch no longer matches the SRAM pitch, so the columns have
no gaps in line with channels A and C, and the tile buses cross the
columns on M6 over the macros. A row side's bus (the broadcast fields,
``rst_n`` and ``scan_en``, shared by its two tiles) and each tile's own
``bc_tile_id``, ``res_data`` and scan pins come to about 250 nets, so
1,000 nets cross each column. The counts against the tracks are:

.. list-table:: Crossing tracks
   :header-rows: 1
   :widths: 40 30 30

   * - Place
     - Nets
     - Tracks
   * - one 84 um macro, M6 at 0.064 um
     - up to 500 (rows 0 and 1, or 2 and 3, of one side)
     - 1,312, about 1,260 after the stacked vias' M6 pads
   * - west column, whole height
     - 1,000
     - about 4,400 on M6 over 294 um of macros
   * - channel A or C, one side, 12 um
     - about 420 (the outer tiles' share of two row sides)
     - 311 on M2, 250 on M4, 187 on M6

Each crossing lands in the channel between the inner tile and the SRAM
column and reaches its pin band there, or goes on along channel A or C to
the outer tile. No logic is placed in any channel, and rows exist only in
the logic strip.

Block pins. Every signal pin is on M5, over the logic strip. The ``in_``
link is on the north edge. The south edge holds, west to east, the
register port with ``cfg_clk`` and ``cfg_rst_n``, then the scan ports,
``rst_n`` and ``clk``, then the ``out_`` link, which lands beside the
output buffer. Each group takes a share of the strip's width in
proportion to its pin count. The supply pins are the M9 straps.

Tile. All pins lie in one band of the spine-facing (east) edge at its
north end, in the tile's own orientation, on every second M4 track, with
the clock pin in the middle of the band. Tiles route on M1 to M6 and
carry their own grid to M6, with their supply pins on M6. The top routes
signals on M2 to M7 (M7 is vertical, so the top has no horizontal layer
over a tile) and carries power on M7 to M9 over the tiles, with M1 and M2
rails and M5 straps in the spine.

Planned size. The statement of work estimates about 27,000 cells per tile
and about 12,000 for the top. The first synthesis gave 8,815, 10,422 and
11,376 tile cells at ``CHANNELS`` 2, 4 and 6, with every unit, the full
accumulator file, result buffer and phasor table in. Only the accumulator
file and the result buffer grow with ``CHANNELS``, so no legal setting
comes near the estimate. The planned size was therefore corrected at that
synthesis to the measured one: a tile of about 11,400 cells at
``CHANNELS`` 6 and a top of about 11,000 of its own. Nothing is padded
or cut to reach the estimate. The sign-off limit on cells is a ceiling at
about twice each level's planned size (23,000 for the tile and 24,000 for
the top), because synthesis settings alone can move a count by half.
The placed cell count of the block, read from the routed databases, is
given in the integration notes.

Timing budgets
--------------

Every path is timed at the slow corner (SS, 0.63 V, 100 C) with 5% derates
on cells and nets, early and late, 28 ps of setup and 8 ps of hold
uncertainty, and hold also at the fast corner. Port budgets count from the
mean clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Interface
     - Outside the block
     - Derivation
   * - ``in_`` link
     - 380 ps, both directions
     - the specification's; ``in_ready`` comes from the skid buffer's
       occupancy and every input goes straight to a register
   * - ``out_`` link
     - 470 ps, both directions
     - the specification's; ``out_ready`` drives only the selects of the
       three output registers
   * - register port
     - 2.25 ns on ``cfg_clk``
     - the specification's
   * - scan ports
     - 40% of the period
     - shift runs at 100 MHz
   * - tile bus, ``bc_`` and ``rst_n`` in, ``res_data`` out
     - 470 ps late, 20 ps early
     - both ends are registers on ``clk``. The longest wire runs about 150
       um from the spine to an outer tile and up to 80 um along the row,
       about 345 ps repeated at the slow corner, plus 65 ps of
       clock-to-output or setup, 430 ps with the derate. The earliest
       arrival is a row register's own clock-to-output at the fast
       corner, 21 ps with the early derate. The tile keeps
       ``943 - 28 - 470 = 445`` ps for its port buffer and register.

The clock crossings of the register port need no exception inside a
clock. Between ``clk`` and ``cfg_clk`` the synchronizers' first stages
and the held data are bounded by ``set_max_delay -ignore_clock_latency``
and released from hold, each with its reason in the constraints.

Clock distribution
------------------

The clock pin sits on the south edge under the spine. A trunk runs up the
central strip with one tap per row and side, balanced so that inner and
outer tiles, the spine's flops and the SRAMs see the same arrival. The
insertion delay from ``clk`` to any flop is at most 595 ps at both
corners, and skew over the whole compute domain is at most 100 ps. Both
are judged on late arrivals with the 5% derate, so the cap is 567 ps
before derating.

The tile's share is taken from its measured tree rather than from a
fixed split. The clock pin sits in the middle of the pin band, about
10 um from the tile's north corner, and the farthest flop of a 54 x 68 um
tile is about 110 um of wire away, so the tile's tree is expected at 165
to 200 ps at the slow corner. The trunk, whose longest branch runs about
245 um up the strip and 105 um across to an outer tile, is then held to
about 360 ps.

Power
-----

The top's grid is M7 (vertical, landing on the tiles' M6 straps), M8 and
M9. In the logic strip it also has M1 and M2 rails for the top's rows
and M5 and M6 straps. Over the SRAM columns it has M5 straps onto the
macros' M4 supply stripes and no M6 straps, because the tile buses cross
there on M6. Those M5 straps are fed from above, by stacked vias from M5
to M8 at every M8 strap that crosses them, every 10.8 um. Each net has
an M5 strap 0.12 um wide every 2.16 um, so seven or eight of them share a
macro's 4.3 mA. Fed at one end only, an 84 um strap of about 324 ohm
would drop about 90 mV (12%), against the top's share of 14 mV. Fed every
10.8 um, it drops well under 1 mV. Each stack has two rows of cuts, so
its M6 pad is 0.12 um tall and covers two or three tracks, and the pads
are counted against the crossing tracks in the floorplan. With full cut
arrays under the 2 um M8 straps the pads covered 62 of every 169 tracks,
and the tile buses took detours around them.

The grid is fed on M9 from the chip's bump array, taken as one bump per
rail every 50 um in both directions. This bump map is a planning
assumption for chip integration to confirm. The static drop budget of 3%
is split 1% inside a tile and 2% from the bumps to the tile pins, because
the drops of the two levels add. SRAM power for the analysis is 3 mW per
256x128 and 1.5 mW per 256x64 macro. The top's drop is also reported at
the SRAMs' supply pins, where the feed from above is weakest.

RTL freeze
----------

The RTL is frozen from the commit that declares it in the README. Both
benches then covered more than 99% of the RTL's lines and branches. After
the freeze an RTL change needs a reason from a report, a review or a
failing test, and CI runs the coverage check on every landing.

Release 1.1: output-stall counter
---------------------------------

Release 1.1 adds the read-only register ``OUTPUT_STALLS`` at word address
``0x008``. It counts the rising ``clk`` edges at which ``out_valid`` is high
and ``out_ready`` is low, so that a visibility consumer that holds the
output link can be measured. The register is given in the interface
document (section Register port). Release 1.0 is the design at commit
dd92221, and the change is made as an ECO on its routed top. The tile is
not touched.

RTL. ``dgr_top`` forms ``output_stall = out_valid && !out_ready`` and
passes it to the register block, where it is the event of a sixth counter
in ``dgr_regs_core``. Like the other counters it is 16 bits wide,
saturates at 65,535 and is cleared by the compute reset. The read
decode gains address ``0x008``, so a read there is no longer an error. A
write there still completes with ``cfg_error``. The
change stands in ``eco/`` as a patch, together with the bench's new checks,
and make applies both to a copy of the release sources.

Model. Release 1.1's patches also give the reference model
``OUTPUT_STALLS`` (``eco/output_stalls_model.patch``). The model has no
timing of ``out_valid``, so it is given the output link's handshake at
every rising ``clk`` edge, and from it counts, saturates, resets and
reads the register at ``0x008`` as above. The three ``output_stalls``
tests of the patched copy's model tests cover it (``make model-test-eco1``).
They check the model's rules, not a handshake trace taken from the
patched RTL's simulation, which nothing yet compares with the model.

Timing. ``out_ready`` now also reaches the counter's enable, besides the
selects of the three output registers. The port keeps its budget of 470
ps outside the block, which leaves ``943 - 28 - 470 = 445`` ps for the
port buffer, an inverter, the enable gate with its fan-out of 16 and the
counter's increment mux. The counter stands in the spine within about 55
um of the ``out_`` pins, so the path is about 250 ps at the slow corner.
The increment itself runs from registered state and has the whole period.

Verification. The bench counts stall edges at the ports and reads
``OUTPUT_STALLS`` while the link stalls: with ``out_ready`` toggling at
random, held low, at and past the limit, and in the first cycle after
each reset. It accepts a read that lies between its own count at the
falling ``cfg_clk`` edge that raises ``cfg_req`` and its count at the
falling edge at which it sees ``cfg_ack``. With the bench's 943 ps clock
that window is 21 to 27 ``clk`` edges long. The sampled edge (edge 2 of a
counter read in the Interface document, section Register port) lies 4 to
10 edges after its start and
16 or 17 edges before its end, so the bench does not check that edge
itself.

The sampled edge itself is checked outside the locked bench by
``make counter-read``. It runs the patched register block alone, with
random events on all six counters and random ``out_valid`` and
``out_ready``, and compares every read with the count at edge 2, taking
edge 1 from the synchronizer's first stage. It also checks that edge 1 is
the first ``clk`` edge after the ``cfg_clk`` edge that raised the request,
and that the acknowledge rises at edge 3. Each of its 36 runs makes 300
reads, at six ``cfg_clk`` phases, three seeds and both periods (943 and
893 ps), and every read matched. With the expected edge moved by one
either way (``COUNTER_READ_SHIFT=1`` or ``-1``) every run fails.

ECO plan
~~~~~~~~

The ECO runs on release 1.0's routed top database, which make first
rebuilds from the unchanged release scripts.

Cone. The patched RTL is synthesized with the release's settings. Its
netlist gives the fan-in cones of the registers that the change adds or
alters:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Registers
     - Why
   * - ``u_regs.u_core.counter[95:80]`` (16, new)
     - the ``OUTPUT_STALLS`` counter
   * - ``u_regs.u_core.response_data[15:0]`` (16)
     - the read data gains the word at ``0x008``
   * - ``u_regs.u_core.response_error`` (1)
     - ``0x008`` is no longer unmapped

``response_data[31:16]`` reads 0 at ``0x008``, as it did at any unmapped
address, and the write decode of ``CONTROL``, the acknowledge and the
w-term sequence do not change, so their logic stays. Synthesis maps the
whole netlist afresh, so no structural difference tells which cones
changed. The list above follows from the RTL, and the equivalence check of
the final netlist against the patched synthesis shows whether it is whole.
The cones hold 272 combinational cells and 288 nets (the flops' outputs
included). Their inputs are the register port's held request, the
compute-domain state, the six counters, the w-term table's read data,
``reset_pipe_n[1]``, the output link's occupancy and ``out_ready``, which
is taken behind its port buffer.

Removal. The changed registers' data pins leave their old nets, and every
cell that then drives nothing is removed, back to registers, ports and
macros. Counted on the release database, releasing the 17 data pins
leaves 99 such cells. Most of the read decode is shared with the bits
that stay, so it is not removed.

Placement. Every start cell is locked. The filler cells are taken out, the
new cells start at the mean place of the pins that they reach, and
detailed placement puts them into free sites of the spine's rows, beside
the register block and the output link (x from 143 to 168 um, y from 10 to
55 um). The fill is put back at the end.

Scan. The 16 new flops are scan flops (``SDFH``) on ``scan_en``. They join
chain 8, the top's own ``clk`` chain, in order along x, after the chain
flop nearest to their mean place. Chain 8 grows from 3,398 to 3,414 flops,
and the other chains do not change.

Clock. The new flops join existing leaves of the ``clk`` tree, no new
clock buffer is added and no tree cell moves. Of the leaves whose buffer
stands within 30 um of the new flops, the one with the latest arrival
takes them, up to the largest leaf's sink count plus 16. Counter to
counter paths then see no skew, and ``out_ready`` is captured late rather
than early against its budget.

Repair and routing. Every net whose pins change loses its wires and is
routed again by incremental global and detailed routing. The repair then
runs on the routed wires, with every start cell and net held untouchable,
so that only new cells are sized or buffered. Any net of a new cell is
routed again after it. Antennas are checked, and the fill is put back.

Frozen. The ports, pins and their order, the outline, the place of every
start cell that stays, the clock tree (its cells, places and sinks) and
the top of the supply grid (V7, M8, V8 and M9) must be those of release
1.0. The lower grid shares its layers with signal wires, and the grid and
drop checks judge it.
The exceptions are the removed cells (placement) and the 16 new flops
(clock tree sinks). Expected counts, which bound the ECO in its sign-off
configuration:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Figure
     - Bound
     - Derivation
   * - cells added
     - 308
     - 16 flops and 272 cone cells, and up to 20 repair buffers (the kit
       has no antenna rules, so no diodes)
   * - cells removed
     - 110
     - the 99 cells of the old cones, counted on the release database
   * - cells moved
     - 0
     - start cells are locked
   * - cells resized
     - 0
     - start cells are untouchable in the repair
   * - nets rerouted
     - 800
     - about 290 new nets, 200 cone inputs and 200 old or spliced nets

Release 1.2: 1.12 GHz speed grade
---------------------------------

Release 1.2 is a second hard macro of release 1.1's function, with
``OUTPUT_STALLS``, closed with ``clk`` at 893 ps (1.1198 GHz, the period
of the grade's limits). It is a new implementation of both levels, with
the outline, pins and pin order of release 1.0 at both, so that the block
and the tile have release 1.0's LEF. Every other target is unchanged. The
levels are ``dgr_tile_g1120`` and ``dgr_top_g1120``, built in
``build/dgr_tile_g1120`` and ``build/dgr_top_g1120``. Their limits are the
locked limits of each level with the one period changed, and their
constraints stand in ``constraints/g1120``, by level and mode as the
release's. The tile is synthesized from the release sources and the top
from release 1.1's patched copy, both at 893 ps, and the top is
synthesized and laid out against the grade tile's own views. An RTL
change that the grade needs would be one more patch in ``grade/``,
applied after release 1.1's. The testbench is release 1.1's and is not
changed. Releases 1.0 and 1.1 keep their sources, constraints and
scripts, and ``make signoff`` builds them beside the grade.

Budgets at 893 ps
~~~~~~~~~~~~~~~~~

A register-to-register path has ``893 - 28 = 865`` ps. The port budgets
outside the block stay in picoseconds, so the time inside the block
shrinks by 50 ps on every ``clk`` port. These values of the grade's
constraints follow the period:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Value
     - 943 ps
     - 893 ps
     - Mode
   * - ``clk`` period
     - 943 ps
     - 893 ps
     - func; shift stays at 10 ns
   * - scan ports outside the block and the tile (40% of the period)
     - 377.2 ps
     - 357.2 ps
     - func; shift keeps 4,000 ps
   * - bound on ``rst_n`` to its synchronizer (one ``clk`` period)
     - 943 ps
     - 893 ps
     - func
   * - bound on the crossings between ``cfg_clk`` and ``clk`` (one
       ``clk`` period)
     - 943 ps
     - 893 ps
     - func; shift keeps 10 ns

The reset and crossing bounds are met by wires of under 100 ps, so they
keep several hundred ps. Each synchronizer's first stage loses 50 ps of
resolution time, which leaves more than 700 ps, far beyond the cells'
resolution constant of a few ps.

The time inside the block for each port path, and what release 1.1 uses
of it in the flow's static timer with its own parasitics (slow corner),
are these. Sign-off read the ``out_ready`` paths 7 ps better than this
timer (+33.0 ps against +26.0 ps on ``counter[92]``).

.. list-table::
   :header-rows: 1
   :widths: 36 13 13 38

   * - Path
     - Inside at 943 ps
     - Inside at 893 ps
     - Used in release 1.1
   * - ``in_valid`` to the input link's enables
     - 535 ps
     - 485 ps
     - 495 ps (+40.3 ps), the enable's fan-out to the skid buffer's
       data bits
   * - ``in_data`` and ``in_kind`` to their registers
     - 535 ps
     - 485 ps
     - 325 ps
   * - ``in_ready`` out
     - 535 ps
     - 485 ps
     - 417 ps
   * - ``out_ready`` to the output link's word enables
     - 445 ps
     - 395 ps
     - 414 ps (+30.8 ps)
   * - ``out_ready`` to the ``OUTPUT_STALLS`` counter
     - 445 ps
     - 395 ps
     - 419 ps (+26.0 ps)
   * - ``out_valid`` and ``out_data`` out
     - 445 ps
     - 395 ps
     - 270 ps and 231 ps
   * - tile ``bc_`` in
     - 445 ps
     - 395 ps
     - 125 ps (port buffer, hold buffer, setup)
   * - tile ``rst_n`` in
     - 445 ps
     - 395 ps
     - 232 ps (the reset fan-out to the drain's sequence registers)
   * - tile ``res_data`` out
     - 445 ps
     - 395 ps
     - 222 ps (clock arrival, clock-to-output, output buffer)

So ``in_valid`` and both ``out_ready`` paths fail at 893 ps unless they
are rebuilt, and every other port path keeps more than 60 ps.

The tile boundary is derived again from the top's side. Both ends of a
tile bus wire are registers on ``clk``, and its budget counts from the
mean clock arrival at the registers of the level that is timed, the
tile's own for the tile. The spine side of the wire is set by its length,
about 345 ps of repeated wire at the slow corner plus 65 ps of
clock-to-output or setup, 430 ps with the derate, and does not shrink
with the period. It keeps its 470 ps, 40 ps over that estimate. The tile
then has ``893 - 28 - 470 = 395`` ps for its port paths, of which the
longest uses 232 ps and keeps 163 ps. In the block the tiles are timed by
their Liberty, and the spine's paths into the tiles kept more than 370
ps at 943 ps (``bc_index`` +402.8 ps, ``rst_n`` +372.0 ps, ``res_data``
into the collector +457.0 ps), so they keep more than 320 ps at 893 ps.
The early budget stays at 20 ps, since hold does not depend on the
period.

Port budgets count from the mean clock arrival at the block's own
registers, the tiles being macros (about 267 ps at the slow corner in
release 1.1). A register that launches to an output port loses what it
arrives after that mean, and a register that captures from an input
port loses what it arrives before it. The input link's registers, at the
north end of the spine under the ``in_`` pins, arrive about 33 ps before
the mean in release 1.1 (234.6 ps), which is part of the ``in_valid``
miss. The output link's registers and the counter stand at the south
end, near the ``out_`` pins. Every register of the compute domain, port
registers included, must lie within the 100 ps skew window (latest less
earliest), and the flat timing check must take its reference from the
same registers as sign-off does.

Function, power and scan
~~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps the broadcast at 6 cycles and the accumulator recurrence
at 3 cycles, inside 2 x ``CHANNELS`` for every setting from 2 to 6, so
the throughput of at most 128 cycles per visibility is unchanged and the
locked bench applies as it stands. Dynamic power grows with the clock:
155.5 mW x 943 / 893 gives about 164 mW for the block, with the SRAMs
held at 3 and 1.5 mW, before any added SLVT leakage. The top's worst
static drop moves from 1.33% to about 1.40% of its 2% share, and the
tile's from 0.23% to about 0.25% of its 1%. The grid stays as released
unless the drop report fails. The grade's scan chains are stitched again
by location, so scan shift is simulated through every chain of both
routed netlists, and shift-mode hold is judged at the fast corner.

First placed figures
~~~~~~~~~~~~~~~~~~~~

Both levels were run at 893 ps with the release's scripts and settings
unchanged, only the constraints and the netlist being the grade's. The
figures are the flow's raw slack at the slow corner, without its repair
margin (the repair aims at +10 ps).

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 14 30

   * - Level and netlist
     - Placed (ideal clock)
     - After the tree, before repair
     - After repair
     - Worst path
   * - tile, release 1.0's netlist
     - +3.2 ps
     - -14.2 ps, 44 endpoints
     - +26.1 ps
     - the complex multiplier's products (``cmul.product_imag``)
   * - tile, synthesized at 893 ps
     - +17.3 ps
     - +1.1 ps
     - +25.1 ps
     - the w-term product (``w_term`` to ``w_high_product``)
   * - top, synthesized at 893 ps
     - -23.1 ps, 4 endpoints
     - -45.1 ps, 4 endpoints
     - +40.3 ps
     - the compute reset's fan-out (``reset_pipe_n[1]``) into
       ``u_link_in.ready`` and ``spare_valid``

The tile synthesized at 893 ps has 2,023.0 um2 of cells, 0.8% more than
release 1.0's 2,007.4 um2, which is 58.44% of release 1.0's core, inside
the floorplan check's 58 +- 1% band. It gains 14 ps at placement over
release 1.0's netlist, and after repair the two are within 1 ps, so the
choice between them is made on the routed and signed-off figures. Hold
after repair is +8.3 ps at the fast corner in the tile (the repair's
margin is 8 ps).

Failing classes and fixes
~~~~~~~~~~~~~~~~~~~~~~~~~

A class is short by the worse of its sign-off and flat figures projected
from release 1.1. Flat timing of release 1.1 reads the ``out_ready`` paths
+0.8 ps, 32 to 38 ps under sign-off, of which about 24 ps is the port
reference's register. The rest is not explained yet, and the flat check's
reference is made sign-off's before the figure is used.

.. list-table::
   :header-rows: 1
   :widths: 24 16 36 24

   * - Class
     - Short by
     - Fix
     - Expected
   * - tile, the w-term product and the complex multiplier
     - 12 ps at sign-off, 17 ps flat
     - synthesis at 893 ps inside the band, and the flow's sizing and
       SLVT swaps after the tree, aimed at the new period
     - met, if sign-off keeps the 4 to 5 ps that it read above the
       flow's timer in releases 1.0 and 1.1
   * - top, the compute reset's fan-out into the input link
     - 45 ps after the tree
     - the repair after the tree, which buffers the fan-out with the
       tree's arrivals in place
     - met, since the path has no logic depth
   * - top, ``in_valid`` to the input link's enables
     - 10 ps (from release 1.1's timer)
     - synthesis at 893 ps and the repair after the tree, which builds
       the enable's fan-out tree again
     - met
   * - top, ``out_ready`` to the word enables and the counter
     - 17 ps at sign-off, 49 ps flat
     - synthesis at 893 ps and the repair after the tree; the flat check
       takes sign-off's reference
     - met at sign-off; flat figure equal to sign-off's within the
       remaining offset, which is measured
   * - port registers' clock arrival
     - none at 943 ps
     - the release's tree
     - checked by sign-off's port skew and by insertion and skew at
       every register

No path needs an RTL change by these figures. If a routed figure misses,
the next attempts are, in this order: SLVT and sizing on the failing paths
within the 32% cap, placement of the failing registers (the top's link
and counter registers at the south pins, the input link's under the north
pins), a later clock arrival at the capturing registers of ``out_ready``
and ``in_valid`` within the skew window, and last a repair on the routed
database in the flow's routing stage. An RTL change (for example a
register on ``out_ready`` ahead of the counter, which shifts the counted
edge by one) is made only if those fail, and is written into the
interface specification.

Reports
~~~~~~~

The grade is judged by the sign-off command on both levels, and by the
project's own checks on both routed databases: the tile's floorplan and
starting utilization, flat timing of the block in both modes at both
corners with the port reference shown equal to sign-off's, insertion
delay and skew at every register and per tile, channels, SLVT share of
both levels, outline, the drop at the SRAMs, scan shift through every
chain, and the four-state reset check. The statement of work's reports
are made at both corners for every tile instance: worst slack per
accumulator-file port, the file's placed area, insertion delay and skew.
The hand-off views of both levels are read back, and their LEF compared
with release 1.0's.

Results of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Both levels closed with the release's scripts and the grade's netlists
and constraints, with two changes at the top. Its pins are placed from
release 1.0's abstract, since the release's pin script lets a new netlist
move them, and one buffer drives the ``scan_en`` pins of every two
neighbouring tiles, since the repair had left one buffer for a column of
four, which broke the slew limit at sign-off. No RTL change was needed,
so the interface, the broadcast latency and the accumulator schedule are
those of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Tile
     - Top
   * - setup at sign-off, slow corner
     - +36.1 ps
     - +88.0 ps
   * - setup flat, slow corner
     - +30.3 ps (inside a tile)
     - same session
   * - hold at sign-off
     - +8.4 ps
     - +7.7 ps
   * - ``out_ready`` to the word enables and the counter, sign-off
     -
     - +88.0 ps and +107.5 ps
   * - power on the workload, typical corner
     - 7.13 mW
     - 165.2 mW
   * - static drop
     - 0.32%
     - 1.38% at the w-term table
   * - SLVT share of the routed netlist
     - 7.72%
     - 5.22%
   * - insertion delay and skew, slow corner
     -
     - 306.7 ps and 53.6 ps

The flat check took its port reference from the same register as the
session with the tiles as macros in every mode and corner, and the
``out_ready`` paths read within 1 to 8 ps of sign-off. The figures come
from the runs recorded in ``runs/dgr_tile_g1120/closure.rst`` and
``runs/dgr_top_g1120/closure.rst``.

Release 1.3: spare-cell base
----------------------------

Release 1.3 lays out release 1.2's function and clock again (893 ps,
``OUTPUT_STALLS`` included) at both levels with spare gates and flops in
the rows, so that a later functional fix can be made in metal alone. It
keeps release 1.0's outline, pins and pin order, and so release 1.0's LEF
at both levels. The levels are ``dgr_tile_spare`` and ``dgr_top_spare``,
built in ``build/dgr_tile_spare`` and ``build/dgr_top_spare``, with the
modules, instances, clocks, modes and port prefixes of release 1.0. Their
sign-off configurations include the grade's limits files unchanged.

Both levels start from release 1.2's synthesized netlists (the tile from
the release sources, the top from release 1.1's patched copy) and its
constraints in ``constraints/g1120``, so that the difference between the
two releases is the spares and what the layout does around them. The top
is laid out against ``dgr_tile_spare``'s views and merges its GDS. No
RTL change is planned; one that a report shows to be needed would be a
patch to the copy, specified, reviewed and tested as an RTL change after
freeze. Releases 1.0 to 1.2 keep their scripts and are built beside it.

Spare group
~~~~~~~~~~~

A group is a cluster of cells placed together, named
``spare_g<NN>_<kind><i>``, with two tie cells of its own. The kit has no
two-input multiplexer, so a second AO22 and an inverter of the group form
one. All cells are RVT, the logic's main flavour, since a change of
threshold is a base-layer change.

.. list-table::
   :header-rows: 1
   :widths: 22 30 10 12 26

   * - Kind
     - Cell
     - Tile
     - Top
     - Serves
   * - ``inv``
     - INVx2
     - 2
     - 2
     - inverted enable, select complement
   * - ``nand2``, ``nor2``
     - NAND2x1, NOR2x1
     - 2 each
     - 2 each
     - changed decode or condition
   * - ``aoi21``, ``oai21``
     - AOI21x1, OAI21x1
     - 1 each
     - 1 each
     - set and clear terms, a term into a read bit
   * - ``ao22``
     - AO22x1
     - 2
     - 2
     - and-or, the multiplexer with an inverter
   * - ``xor2``
     - XOR2x2
     - 1
     - 1
     - inverted or toggled select
   * - ``buf``
     - BUFx6f
     - 1
     - 1
     - long ECO wire
   * - ``hold``
     - HB2xp67, HB4xp67 (top: and HB1xp67)
     - 2
     - 3
     - hold of a new path at the fast corner
   * - ``ff_clk``
     - SDFHx1, on ``clk``
     - 1
     - 1
     - new status or state bit
   * - ``ff_cfg_clk``
     - SDFHx1, on ``cfg_clk``
     - 0
     - 1 near the register block
     - register-port bit
   * - ``tielo``, ``tiehi``
     - TIELOx1, TIEHIx1
     - 1 each
     - 1 each
     - the group's inputs
   * - group
     -
     - 17 cells, 1.895 um2
     - 18 or 19 cells, 1.954 or 2.318 um2
     -

The mix serves four fixes of the kinds that a block like this needs late.
Each is mapped onto one group and timed by ``make spare-fixes``
(``scripts/spare_fixes.tcl``), which puts the group's cells between
scan flops of the design's kind with 4 fF of local wire on every net
(about 20 um), ideal clocks at 893 ps, the sign-off's uncertainty (28 ps
setup, 8 ps hold) and 5% of OCV:

.. list-table::
   :header-rows: 1
   :widths: 34 30 12 12 12

   * - Fix
     - Group cells
     - Path, slow
     - Setup slack, slow
     - Hold slack, fast
   * - changed decode: ``d' = a & ~b``
     - inv, nand2, inv
     - 267 ps
     - +558 ps
     - +86 ps
   * - masked enable into an SRAM input: ``en' = e & ~m``
     - inv, nor2, HB4, HB2
     - 489 ps
     - +314 ps
     - +185 ps
   * - changed select: ``s' = s ^ t`` selects ``x`` or ``y``
     - xor2, inv, ao22 (the multiplexer)
     - 303 ps
     - +505 ps
     - +72 ps
   * - new sticky status bit in QN, set by ``a & b | c`` and cleared by
       the compute reset: ``QN' = (QN | s) & reset_n``
     - ao22 (``s``, one input tied high), oai21, ff_clk
     - 259 ps
     - +545 ps
     - +59 ps
   * - the bit read into an existing read bit: ``sel & QN | old``
     - ao22 (one input tied high)
     - 212 ps
     - +597 ps
     - +74 ps

The paths start at a launching flop's clock-to-output (118 ps at the slow
corner), so the group's cells add about 150 ps for a decode, 185 ps for
a select and 370 ps for a masked enable with its hold buffers. A fix meets
setup on a path that has that much slack. ``make spare-block-slack``
counts the data inputs of the register block, the sequencer and the
output link that have it on the routed top; the record of
``dgr_top_spare`` gives the figures. A fix on the datapath's worst paths
(+36 ps in the tile) does not fit, and is not what the base is for. The SRAM inputs need about 50 ps of
hold at every corner: HB4 then HB2 add about 120 ps at the fast corner,
which covers that and about 100 ps of clock skew between a top register
and an SRAM. The figures are estimates on local wires; a fix is signed
off when it is made.

Count and places
~~~~~~~~~~~~~~~~

The tile is placed sixteen times and its spares count in its placed
utilization, which the floorplan check holds to 58 +- 1% of the core.
Release 1.2's netlist starts at 2,023.0 um2, 58.44% of the 3,461.5 um2
core, so the spares may take at most 19.3 um2. Nine groups take
17.06 um2 (0.49%), which puts the tile at 58.94%. They sit on a three by
three grid with its points at the centres of equal cells of the core
(x = 9.84, 27.35 and 44.86 um; y = 12.06, 34.02 and 55.98 um), so that
no point of the core is more than 14.1 um from a grid point. The check
allows 15 um from a logic cell to a group's centre.

The top has rows only in its spine strip (x = 142.56 to 168.21 um, 25.65
um wide, 300.5 um tall), so its groups stand on the strip's centre line.
Eleven groups at a pitch of 27.3 um (y = 15.82 + 27.32 k um) leave every
cell of the strip within 18.7 um of a group, inside the 20 um that the
check allows. The register block (about y = 20 to 51 um), the output link
(y = 4 to 85 um) and the sequencer (y = 65 to 159 um) lie in the south
half, where control fixes fall, so five more groups stand halfway between
the first six, at y = 29.48, 56.80, 84.12, 111.44 and 138.76 um. Every
group whose centre lies within 40 um of the register block's cells, six
with release 1.2's placement, holds a ``cfg_clk`` flop beside its ``clk``
flop. The top's sixteen groups hold 294 cells (1.7% of release 1.2's
17,787) and 33.4 um2.

Creation, connections and protection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A flow step after global placement (``flow/common/spares.tcl``, ahead
  of the chain stitching in the same hook) reads each group's point from
  the level's settings, finds free sites by query in the rows nearest the
  point (the placed cells' extents in each row, not the blockage map),
  and creates the group's cells there; detailed placement then legalizes
  them with the rest.
- The group's input pins, the flops' functional data inputs first, are
  shared evenly between its ``tielo`` and ``tiehi``, so that neither
  drives more than 16 pins (15 each in the tile, 16 each in a top group
  with two flops). Gate outputs stay open.
- Spare gates, tie cells and the tie nets are marked dont_touch when they
  are created, so that the repair steps before and after the tree neither
  size, buffer nor remove them.
- Spare flops are SDFHx1, the design's scan flop. Their clock pin joins
  the domain's root net before the tree is built, so that the tree builder
  takes them as sinks; their scan enable joins ``scan_en``; their
  functional data input goes to the ``tielo``. The stitching step, which
  runs next, chains them with their domain's flops by place, so chains 0
  and 1 of the tile and chains 8 and 9 of the top grow by the spares.
- A dont_touch flop stops the tree builder, so spare flops are protected
  by another means: the step after the tree (``flow/common/spares_post_cts.tcl``,
  ahead of the release's post-tree repair) marks them dont_touch, and
  marks every spare cell FIRM, so that later legalization places other
  cells around them. The same step moves each spare flop's scan enable to
  the net of the nearest scan flop of the design, a leaf of the enable's
  buffer tree: the placement repair had hung the spares of ten top groups
  on one net down the strip, which broke the slew limit at sign-off.

How the checks see them
~~~~~~~~~~~~~~~~~~~~~~~

- Equivalence compares in functional mode with ``scan_en`` held at 0.
  A spare flop's next state is then its tied data input, and its output
  reaches only scan inputs, so no compared output or register reads it.
  Spare gates drive nothing. The spares are cells of the final netlist,
  so LVS compares them like any other cell, unconnected outputs included.
- The constrained check sees spare flops as clocked registers with a
  constant data input and a scan path in shift mode. Electrical checks
  see short tie nets of at most 16 pins and open outputs.
- The own checks count spare flops where they count registers: the
  floorplan check's scan items, the insertion and skew reports and the
  scan shift through every chain. The floorplan check adds the placed
  spare area to the synthesized area for the utilization band. The
  four-state reset check runs on the RTL, which is release 1.2's, so it
  does not see the spares; a spare flop's data input is tied low, so it
  holds 0 from its first clock edge.
- A spare check (``make spare-check-tile``, ``make spare-check-top``)
  reads each placed and routed database and fails unless the groups are
  there by kind, domain and count as planned, the gate inputs and the
  flops' data inputs are tied, the gate outputs are open, each flop output
  drives only the next scan input, each spare flop is a sink of its
  domain's tree and on its domain's chain, every logic cell of the
  covered area (the tile's core, the top's strip) is within the allowed
  distance of a group's centre, and every group's centre is within that
  distance of its planned point. It fails on release 1.2's databases
  (``make spare-check-fail``). ``make spare-check-faults`` plants one
  fault per item in copies of both routed databases (a gate removed, an
  input untied, an output or a flop's output given a load, a clock moved
  to a logic net, a flop taken off its chain, a group moved by 30 um and
  a cell dragged 12 um from its group, the top's ``cfg_clk`` flop removed
  near the register block, a cell unplaced) and requires the check to
  fail the targeted item in each, after passing the unmodified database.

Expected cost against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Tile: utilization 58.44% to 58.94%; nine more sinks among 3,669, so
  insertion and skew within a few picoseconds; setup and hold within the
  spread of a new layout, a few picoseconds either way; power about
  0.1 mW more per tile from the clocked spare flops and the leakage.
- Top: 294 cells, 1.7% of the cells, in the strip; 22 more clock sinks;
  setup, hold and drop within the spread of a new layout, and the
  sixteen tiles' spares add about 1.5 mW.
- Both levels are judged against release 1.2's records in each level's
  run record.

Results of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

Both levels closed with release 1.2's netlists, constraints and scripts
and the spare steps, with one change found at sign-off: each spare flop's
scan enable now joins the net of the nearest scan flop after the tree,
since the placement repair had hung the top's spare flops on one long
net that broke the slew limit. No RTL change was needed. Against release
1.2, from the ``make signoff`` runs of both releases:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Tile
     - Top
   * - spares
     - 9 groups, 153 cells, 17.06 um2
     - 16 groups, 294 cells, 33.4 um2
   * - utilization
     - 58.94% with the spares (58.44% without)
     - cell area 2,711.3 um2 (2,664.3 um2)
   * - setup at sign-off, slow corner
     - +30.6 ps (+36.1 ps)
     - +75.8 ps (+88.0 ps)
   * - hold at sign-off
     - +8.9 ps (+8.4 ps)
     - +8.4 ps (+7.7 ps)
   * - insertion and skew, slow corner
     -
     - 309.3 and 60.1 ps (306.7 and 53.6 ps)
   * - power on the workload, typical corner
     - 7.16 mW (7.13 mW)
     - 165.8 mW (165.2 mW)
   * - static drop
     - 0.34% (0.32%)
     - 1.38%, 1.29% at the SRAMs (1.38%)

The register block has room for a three-gate fix (150 ps) on 270 of its
295 data inputs at the slow corner, the sequencer on 162 of 271 and the
output link on 27 of 412 (``make spare-block-slack``). The figures come
from the runs recorded in ``runs/dgr_tile_spare/closure.rst``,
``runs/dgr_top_spare/closure.rst`` and ``runs/release_1_3.rst``.

Release 1.4: metal-only STATUS fields
-------------------------------------

Release 1.4 is the first change made to release 1.3's base in metal
alone. It adds two fields to ``STATUS`` (interface specification, section
Register port): bit 3, output stalled, and bits 31 to 28, the metal
revision, which read 1. The change is made on release 1.3's routed top by
rewiring spare cells of its groups. Every cell keeps its master and place,
fill included, so the base layers stay as they are, and the tile is not
touched. The level is ``dgr_top_eco2``, built in ``build/dgr_top_eco2``
from a copy of ``build/dgr_top_spare``'s routed database, with the modules,
instances, clocks, modes and port prefixes of release 1.0. Its sign-off
configuration includes the grade's limits file unchanged and takes
``dgr_tile_spare``'s views and GDS as its tile.

RTL and synthesis
~~~~~~~~~~~~~~~~~

The patched copy is release 1.3's top sources (the release sources with
release 1.1's patches) with ``eco/status_flag_rtl.patch`` on top. In
``dgr_regs_core`` the flag ``output_stalled`` is a compute-domain register
without reset of its own:

.. code-block:: text

   status_select  = start & reset_n & (request_address == 0x002)
   output_stalled <= !reset_n ? 0
                   : output_stall ? 1
                   : status_select & !request_write ? 0 : output_stalled

``output_stall`` is release 1.1's ``out_valid && !out_ready``. The
``STATUS`` word takes ``output_stalled`` into bit 3 and the constant 1 into
bits 31 to 28. ``status_select`` is the response's own condition for the
``STATUS`` contents: the response register loads them on a refused
``STATUS`` write too, and loads 0 on an access refused during a compute
reset, so bits 3 and 28 follow the select, and only the clear needs the
read. Synthesis of the patched copy with the grade's settings
(``make eco2-synth``, sign-off's ``files.synth``) gives 10,926 cells, 26
more than release 1.2's top. The flag comes out as one DFFHQNx1 behind an
AO21 and an OA33, with the ``STATUS`` decode rebuilt from the address bits
(AND3, AND4, AND5); bit 28 gains an AO21 term, bit 3 an AO332 term.

Logic on the spares
~~~~~~~~~~~~~~~~~~~

The layout has no ``status_select`` net, but it has its two factors, so
the select takes one gate: ``start_ready`` (``start & reset_n &
!wterm_access``, net ``_07131_``) and the ``STATUS`` address decode
(``_07111_``, address ``0x002``; ``0x002`` is not a ``WTERM`` address).
The flag is held in a spare SDFHx1 of group 02 in the same polarity as the
RTL's register, so its QN carries the flag inverted; the compute reset
clears it through its data input, as it clears every other register of the
domain. ``eco2_terms.py`` checks each term below on both netlists.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Net
     - Function
     - Cell
   * - ``eco2_status_select_n``
     - ``!(start_ready & status_address)``
     - ``spare_g03_nand2_1``
   * - ``eco2_status_select``
     - ``status_select``
     - ``spare_g03_inv_1``
   * - ``eco2_status_clear``
     - ``status_select & !write``: NOR of the select's complement and ``write``
     - ``spare_g03_nor2_2``
   * - ``eco2_stalled_keep``
     - ``flag & !clear``: NOR of QN and the clear
     - ``spare_g02_nor2_1``
   * - ``eco2_ready_n``
     - ``!out_ready``
     - ``spare_g01_inv_1``
   * - ``eco2_stalled_hold_n``
     - ``!(out_valid & !out_ready | keep)``
     - ``spare_g01_aoi21_1``
   * - ``eco2_stalled_next``
     - ``reset_n & (stall | keep)``: NOR of the above and the reset
     - ``spare_g02_nor2_2``, into ``spare_g02_ff_clk_1`` D
   * - ``eco2_stalled``
     - the flag, from QN
     - ``spare_g02_inv_1``
   * - ``eco2_status_data_3``
     - ``old_3 | status_select & flag``
     - ``spare_g02_ao22_1`` (B2 tied high), into ``response_data[3]`` D
   * - ``eco2_status_data_28``
     - ``old_28 | status_select``
     - ``spare_g01_ao22_1`` (A2 and B2 tied high), into ``response_data[28]`` D

Eleven gates and one flop of groups 01 to 03, all within 40 um of the
register block: 2 INV, 1 NAND2, 3 NOR2, 1 AOI21, 2 AO22 and the ``clk``
flop. The set term is built from ``out_valid`` and ``out_ready`` and not
from ``OUTPUT_STALLS``'s enable, into which synthesis merged the
saturation compare (design review, E-1). A read bit's old data net
(``_07173_``, ``_07333_``) keeps its driver and moves from the register's D
to the AO22, whose output drives D. At a ``STATUS`` access the old data of
both bits is 0 (their ``STATUS`` contents), so the OR gives the new
contents and leaves every other address as it was.

Connection list
~~~~~~~~~~~~~~~

``flow/dgr_top_eco2/connections.txt`` lists the 32 pins that move, the
nets by kind, the terms and the flag's flop. Layers are those of release
1.3's routed DEF.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Net
     - Kind
     - Layers in release 1.3, new pins
   * - ``_07131_`` (``start_ready``)
     - tap
     - M1 to M5; ``spare_g03_nand2_1`` A
   * - ``_07111_`` (address ``0x002``)
     - tap
     - M1 to M6 with V5; ``spare_g03_nand2_1`` B, tapped on M1 to M5
   * - ``_07026_`` (``write``)
     - tap
     - M1 to M4; ``spare_g03_nor2_2`` B
   * - ``net261`` (``out_ready`` behind its input buffer)
     - tap
     - M1 to M4; ``spare_g01_inv_1`` A
   * - ``net434`` (``out_valid`` ahead of its output buffer)
     - tap
     - M1 to M5; ``spare_g01_aoi21_1`` A1
   * - ``net4354`` (compute reset, active high)
     - tap
     - M1 to M5; ``spare_g02_nor2_2`` B
   * - ``spare_g02_ff_clk_1_scan`` (the flag's QN)
     - tap
     - M1 to M3, which also feeds the next scan input; two NOR2 and INV inputs
   * - ``_07173_``, ``_07333_``
     - reroute
     - M1 to M3; lose ``response_data[3]`` and ``[28]`` D, gain the AO22s' B1
   * - ``spare_g01_lo``, ``spare_g01_hi``, ``spare_g02_lo``, ``spare_g02_hi``, ``spare_g03_lo``
     - reroute
     - M1 to M3; lose the used inputs, keep the rest of the group tied
   * - ten ``eco2_*`` nets
     - new
     - routed on M2 to M5

That is 24 nets: 7 tapped, 7 rerouted and 10 new. The used spares keep
their names, places and masters. Group 02's flop stays on chain 8 in its
place, its SI and SE as they were.

Routing
~~~~~~~

The ECO stage (``flow/dgr_top_eco2/eco.tcl``, ``make eco2-route``) starts
from a copy of release 1.3's ``6_final.odb``, moves the listed pins and runs
the detailed router once, with no incremental global route: that session
takes the whole wire of every net whose pins change, which on a tapped net
would reroute its upper layers (design review, E-4). Every other net is
held by dont_touch for the route, since the router otherwise moves a
neighbour to make way, and the listed nets are kept to M2 to M5 by a
router hook (``tools/eco_route_layers.tcl``). The router keeps a tapped
net's wires and vias and adds only the branch to its new pins; it may
re-make the small metal patches that it adds for minimum area where a
branch joins, and the comparison lists those. ``make eco2-wires`` compares the
start and final DEFs net by net and fails unless only the listed nets
changed, every tapped net kept all its wires and vias, and no change
reaches V5 or above. ``make mask-list`` compares the two GDS layer by
layer and fails on any layer outside M1 to M5 and V1 to V4.

Timing
~~~~~~

The flow's timer on release 1.3's routed top and on the ECO's, with the
functional constraints and one corner a session on the extracted wires
(``make eco2-paths``), worst setup and hold in ps through each tapped net
and into each changed register:

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Through or into
     - Slow, 1.3
     - Slow, 1.4
     - Fast, 1.3
     - Fast, 1.4
   * - ``net261`` (``out_ready``)
     - +87.9, +39.1
     - +86.2, +33.7
     - +207.8, +23.5
     - +206.7, +17.1
   * - ``net434`` (``out_valid``)
     - +138.5, +141.1
     - +125.4, +137.1
     - +272.0, +46.9
     - +266.3, +50.7
   * - ``_07131_`` (``start_ready``)
     - +262.8, +315.6
     - +253.3, +322.3
     - +585.6, +149.9
     - +580.4, +153.8
   * - ``_07111_`` (address ``0x002``; a crossing, no hold)
     - +265.7
     - +251.3
     - +593.9
     - +587.9
   * - ``_07026_`` (``write``)
     - +381.8, +153.9
     - +294.4, +162.2
     - +640.8, +68.3
     - +602.2, +72.2
   * - ``net4354`` (compute reset)
     - +314.2, +287.6
     - +303.9, +268.6
     - +580.7, +132.7
     - +575.7, +126.3
   * - ``spare_g02_ff_clk_1_scan`` (the flag's QN)
     - +753.6, +54.5
     - +604.5, +80.7
     - +812.2, +17.9
     - +741.1, +30.9
   * - flag's flop D
     -
     - +293.2, +33.7
     -
     - +610.9, +17.1
   * - ``response_data[3]`` D
     - +227.3, +108.0
     - +169.0, +131.3
     - +575.0, +44.3
     - +548.7, +53.7
   * - ``response_data[28]`` D
     - +367.5, +127.5
     - +294.4, +192.6
     - +636.8, +54.0
     - +602.2, +87.1

The ``out_ready`` paths, which set the output link's slack, lose 1.7 ps
of setup to the inverter's load; the top's worst setup stays the
``in_valid`` path of release 1.3. The ECO stage's own session, with the
flow's constraints (scan enable free) and both corners loaded, reads
+77.3 ps setup and +8.3 ps hold for the whole top before and after, and
+10.4 ps of hold into the flag's data input, against +17.1 ps here. No
path needs the group's hold buffers. ``make eco2-block-slack`` gives the
register block's worst setup at the slow corner as +169.0 ps
(``response_data[3]``), against +181.1 ps in release 1.3. These are the
flow's figures; sign-off's are in the level's record.

How the checks see the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Equivalence compares the ECO's netlist with the patched copy's synthesis
  (``files.synth``); the ``rtl`` check compares it with the patched
  sources. The flag's spare flop takes the place of the RTL's
  ``output_stalled`` in the same polarity; ``scan_en`` is held at 0.
- LVS sees the used spares connected and the other spares as before.
- The constrained check sees one more register with a timed data input;
  ``crossings`` sees the clear's qualified inputs from the register port,
  as the response register's.
- Scan shift runs through every chain of the ECO's netlist; group 02's flop
  stays on chain 8 in its place.
- The spare check runs with the connection list (``make
  spare-check-eco2``): the used spares must carry exactly the listed
  connections and every other spare must still pass as free. It fails
  without the list and with a listed connection missing (``make
  spare-check-eco2-fail``).
- The four-state reset check covers the flag on the patched copy
  (``make eco2-xcheck``) and on the ECO's netlist with the spare flop as
  the flag (``make signoff-eco2-xcheck-netlist``). The patched bench runs
  on the RTL in sign-off and its ``status_flag`` and ``registers`` runs on
  the ECO's netlist (``make eco2-bench-netlist``); ``make
  status-flag-edge`` checks the flag's set and clear edges on the register
  block at six ``cfg_clk`` phases and both periods.
- The model gets the same rules by patch (``eco/status_flag_model.patch``,
  ``make model-test-eco2``). The model is transaction-level and has no
  clock: it takes link words, register accesses, resets and the output
  link's handshake at each rising ``clk`` edge as one ordered stream, and
  a register read stands between edges 2 and 3. Its tests check the
  model's rules for both fields in that order, not a trace of the RTL.
- The other own checks of release 1.3 run on the ECO's database: flat
  timing of both modes, insertion and skew, the accumulator-file ports of
  every tile, the channels and SLVT share, the outline and floorplan, the
  drop at the SRAMs from sign-off's run, and the views read back, with the
  LEF of the top equal to release 1.0's. ``make eco2-terms`` checks every
  listed term on the ECO's netlist and the tapped nets' terms on release
  1.3's. The same ``make signoff`` rebuilds releases 1.0 to 1.3, and
  ``make release-checksums`` compares their routed DEFs and views with
  their records.
- The layers that differ between release 1.3's and release 1.4's GDS go
  into the integration notes as the mask list.

Results of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

The first ECO run routed the listed nets with 0 violations, but a
neighbour moved and three new nets took M6 through V5; holding every other
net and keeping the listed nets to M2 to M5 gave exactly the 24 listed
nets and the masks M1 to M5 and V1 to V4. ``dgr_top_eco2`` then passed its
whole sign-off (SIGNOFF PASS) in the development build with release 1.3's
figures: setup +75.8 ps, hold +8.3 ps, 165.8 mW, no cell added, removed,
resized or moved. The figures come from the runs recorded in
``runs/dgr_top_eco2/closure.rst`` and ``runs/release_1_4.rst``. The
release run of ``dgr_top_eco2`` passed in the development build. A
``make signoff`` from a clean clone rebuilt the routed DEFs of releases
1.0 to 1.4 as recorded and passed the sign-off runs of all eight
configurations and every own check. It ran in three parts; its first
sign-off run of ``dgr_top_eco2`` failed because nothing before it made
the patched copy and its synthesis in a clean build, and it passed once
that prerequisite was added (``runs/release_1_4.rst``, section Clean
clone).

Release 1.5: output shift kept in the skid buffer
-------------------------------------------------

Release 1.4 took a pass's output shift from ``CONTROL`` when its command
left the input link's skid buffer. A command can wait there after its
transfer, behind a coefficient word for a busy slot or as a seventeenth
pass, so a ``CONTROL`` write in that time gave it the new shift, against
the interface specification (sections Input link words and Conflicts).
Release 1.5 keeps the shift with each entry of the skid buffer from the
word's transfer, and reads 2 in ``STATUS[31:28]``. The change is made in
metal alone on release 1.4's routed top by rewiring spare cells. Every
cell keeps its master and place, fill included, and the tile is not
touched. The level is ``dgr_top_eco3``, built in ``build/dgr_top_eco3``
from a copy of ``build/dgr_top_eco2``'s routed database, with the
modules, instances, clocks, modes and port prefixes of release 1.0. Its
sign-off configuration includes the grade's limits file unchanged and
takes ``dgr_tile_spare``'s views and GDS as its tile.

RTL and synthesis
~~~~~~~~~~~~~~~~~

The patched copy is release 1.4's with ``eco/shift_capture_rtl.patch``
on top. In ``dgr_link_in`` each skid-buffer entry gains a shift register
without reset, loaded with the entry's kind and data:

.. code-block:: text

   spare_shift <= en ? control_shift : spare_shift
   word_shift  <= load ? (spare_valid ? spare_shift : control_shift) : word_shift
   push_shift   = word_shift

``load`` (``!word_valid || pop``) and ``en`` are the enables of the
entries' kind and data registers. A word that goes straight to the head
takes ``control_shift`` at its transfer, one that goes to the second
entry takes it there and carries it to the head. ``METAL_REVISION`` is
2. Synthesis of the patched copy with the grade's settings
(``make eco3-synth``, sign-off's ``files.synth``) gives 11,059 cells.

Logic on the spares
~~~~~~~~~~~~~~~~~~~

Each of the eight shift bits is the ``clk`` flop of a group of its own,
held in the RTL register's polarity, so its QN carries the bit inverted
and the group's inverter gives it true. A group's second AO22 and the
first, with the select and its complement, form the multiplexers. The
enables are existing nets of the layout, found by their function
(``scripts/eco3_plan.py`` simulates the netlist): ``load`` and its
complement from the cell that loads ``word_kind[0]``, ``en`` and its
complement from the one that loads ``spare_kind[0]``. The queue takes
``push_shift`` through a chain of two buffers per bit from the register
block to the sequencer, whose wiring runs on M6 and M7 across the strip;
the chain's first buffer moves from ``control_shift`` to ``word_shift``,
so the chain keeps its wiring.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Net (bit ``k``)
     - Function
     - Cell
   * - ``eco3_control_k``
     - ``control_shift[k]``, driven north from the register block
     - ``buf_1`` of group 04 to 07
   * - ``eco3_spare_valid``, ``eco3_spare_valid_n``
     - ``spare_valid`` and its complement, shared by the four bits
     - ``buf_1`` of groups 14 and 15
   * - ``eco3_spare_next_k``
     - ``en & control_shift | !en & spare_shift``
     - ``ao22_1`` of group 13 to 16, into its ``ff_clk_1`` D
   * - ``eco3_spare_shift_k``
     - ``spare_shift[k]``, from QN
     - ``inv_1`` of group 13 to 16
   * - ``eco3_word_select_k``
     - ``spare_valid ? spare_shift : control_shift``
     - ``ao22_1`` of group 09 to 12
   * - ``eco3_word_next_k``
     - ``load & select | !load & word_shift``
     - ``ao22_2`` of group 09 to 12, into its ``ff_clk_1`` D
   * - ``eco3_word_shift_k``
     - ``word_shift[k]``, from QN, into the queue's buffer chain
     - ``inv_1`` of group 09 to 12

The spare-shift bits stand beside the skid buffer (groups 13 to 16), the
word-shift bits between it and the queue's chains (groups 09 to 12), and
the buffers of ``control_shift`` beside the register block (groups 04 to
07). That is 8 flops, 12 AO22, 8 INV and 6 BUFx6f. The metal revision
moves by rewiring release 1.4's term: ``spare_g01_ao22_1`` (the select
ORed into a read bit) takes bit 29's old data net and drives bit 29,
and bit 28's register takes its old data net back.

Connection list
~~~~~~~~~~~~~~~

``flow/dgr_top_eco3/connections.txt`` is generated by ``make eco3-plan``
from release 1.4's routed netlist and DEF, with the groups named in
``flow/dgr_top_eco3.mk``, and committed. It lists 103 pins and 71 nets:
18 tapped (the enables, ``spare_valid``'s buffered copies and the eight
flops' QN nets), 27 rerouted (the four ``control_shift`` nets that lose
the chains' first buffers, the two read bits' data nets, release 1.4's
bit-28 term and the groups' tie nets) and 26 new. The generator fails
unless each named net carries its function and each group's cells are
free.

Routing
~~~~~~~

The ECO stage (``flow/dgr_top_eco3/eco.tcl``, ``make eco3-route``) is
release 1.4's: it moves the listed pins on a copy of release 1.4's
``6_final.odb``, holds every other net by dont_touch and runs the
detailed router once. A router hook keeps the listed nets to M2 to M7,
the top's signal layers. Kept to M2 to M5, as in release 1.4, the long
new nets moved 74 unlisted nets aside, a clock net among them; with M6
and M7 open to them, the router moved ten unlisted signal nets aside on
M3 to M7 and no clock net. The hold by dont_touch does not stop that.
So M1 to M7 and V1 to V6 change, and V7, M8, V8 and M9 stay as they
were. ``make eco3-wires`` compares the start and final DEFs net by net and
fails unless only the listed nets and the ten named neighbours changed,
no clock net changed, every tapped net kept all its wires and vias, and
nothing changed on V7 or above. ``make eco3-mask-list`` compares the two
GDS files layer by layer and fails on any layer outside M1 to M7 and V1
to V6.

Timing
~~~~~~

The new flops' data inputs have at least +122 ps of setup and +44 ps of
hold in the ECO stage's own session (both corners loaded, the flow's
constraints), and the queue's chains take ``word_shift`` a full cycle
before they are read. The cost is on the taps: the skid buffer's
enables gain up to 90 um of wire, and the second entry's enable
(``_10980_``), which carries the top's worst setup path, goes from
+77.3 ps to +62.6 ps there. Loading ``spare_shift`` whenever the second
entry is empty would take that enable off the change, but it is a
different RTL change and was not made. Sign-off's figures are in the
level's record.

How the checks see the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Equivalence compares the ECO's netlist with the patched copy's
  synthesis (``files.synth``); the ``rtl`` check compares it with the
  patched sources. Each spare flop takes the place of one bit of
  ``word_shift`` or ``spare_shift`` in the same polarity.
- The shift registers have no reset, as the entries' data registers.
  ``word_shift`` follows ``control_shift`` from the first clock after a
  reset, since the head is empty, and ``spare_shift`` is read only while
  the second entry holds a word.
- The patched bench adds the run ``shift_capture`` (a command held behind
  a waiting coefficient word, then one held as the seventeenth pass, each
  followed by a ``CONTROL`` write), joined to ``status_flag`` in one run
  of the sign-off list, and expects 2 in ``STATUS[31:28]``. It fails on
  release 1.4's copy. Its ``status_flag,shift_capture`` and ``registers``
  runs also run on the ECO's netlist (``make eco3-bench-netlist``).
- The spare check runs with both releases' connection lists
  (``make spare-check-eco3``), the later list's connection of a pin
  replacing the earlier one's, and fails with a listed connection missing
  (``make spare-check-eco3-fail``). Scan shift runs through every chain
  of the ECO's netlist (``make eco3-scan-shift``), the four-state check on
  the patched copy and on the ECO's netlist (``make eco3-xcheck``,
  ``make signoff-eco3-xcheck-netlist``), and the flag's edge and counter
  read checks on the patched register block (``make
  eco3-status-flag-edge``, ``make eco3-counter-read``).
- ``scripts/eco3_plan.py`` checks each net that it taps by simulation:
  ``control_shift``, ``spare_valid`` and, against the kind registers' next
  states, ``load``, ``en`` and their complements.
- The other own checks of release 1.4 run on the ECO's database under
  ``eco3-`` names, and the views are read back with the top's LEF equal
  to release 1.0's.

Results of release 1.5
~~~~~~~~~~~~~~~~~~~~~~

The first ECO run tapped ``spare_valid`` directly at each word bit and
missed setup by 84 ps on the skid buffer's select tree; with the two
spare buffers, ``dgr_top_eco3`` passed its whole sign-off (SIGNOFF PASS)
in the development build: setup +61.4 ps, hold +8.3 ps, 165.8 mW, no
cell added, removed, resized or moved, 81 nets rerouted. The figures come
from the runs recorded in ``runs/dgr_top_eco3/closure.rst`` and
``runs/release_1_5.rst``. No ``make signoff`` from a clean clone and no
release run of ``dgr_top_eco3`` has been made.
