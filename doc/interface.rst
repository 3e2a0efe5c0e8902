Interface
=========

Conger-DGR has one compute clock (``clk``) and one configuration clock
(``cfg_clk``). The period of ``cfg_clk`` must be at least four ``clk``
periods. Compute traffic does not need ``cfg_clk``. It may stop while no
register access is in flight, or never start. Every port other than the
clocks, the resets and the scan ports is synchronous to one of them. All
data ports are registered on the block side. A transfer on a valid/ready
link takes place at a rising edge of ``clk`` at which both valid and
ready are high. Once valid is high, it and the word stay unchanged until
the transfer.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Compute clock, 1.06 GHz (943 ps)
   * - ``rst_n``
     - in
     -
     - Compute reset, active low, asserted asynchronously
   * - ``cfg_clk``
     - in
     -
     - Configuration clock, 200 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     -
     - Configuration reset, active low, asserted asynchronously
   * - ``in_valid``
     - in
     - ``clk``
     - Input link word present
   * - ``in_ready``
     - out
     - ``clk``
     - Input link can take a word; depends only on the skid buffer's occupancy and reset
   * - ``in_kind[1:0]``
     - in
     - ``clk``
     - Word kind (see `Input link words`_)
   * - ``in_data[127:0]``
     - in
     - ``clk``
     - Word contents
   * - ``out_valid``
     - out
     - ``clk``
     - Visibility word present
   * - ``out_ready``
     - in
     - ``clk``
     - Consumer can take a word
   * - ``out_data[127:0]``
     - out
     - ``clk``
     - Visibility word (see `Output link words`_)
   * - ``cfg_req``
     - in
     - ``cfg_clk``
     - Register request
   * - ``cfg_write``
     - in
     - ``cfg_clk``
     - 1 for a write, 0 for a read
   * - ``cfg_addr[11:0]``
     - in
     - ``cfg_clk``
     - Word address
   * - ``cfg_wdata[31:0]``
     - in
     - ``cfg_clk``
     - Write data
   * - ``cfg_ack``
     - out
     - ``cfg_clk``
     - One-cycle acknowledge; the access completes in this cycle
   * - ``cfg_rdata[31:0]``
     - out
     - ``cfg_clk``
     - Read data, valid with ``cfg_ack`` on a read, 0 otherwise
   * - ``cfg_error``
     - out
     - ``cfg_clk``
     - Error status, valid with ``cfg_ack``
   * - ``scan_en``
     - in
     -
     - Scan shift enable; also the test enable of every clock gate
   * - ``scan_mode``
     - in
     -
     - Test mode; bypasses both reset synchronizers with their reset ports
   * - ``scan_in[9:0]``
     - in
     -
     - Scan chain inputs
   * - ``scan_out[9:0]``
     - out
     -
     - Scan chain outputs

``scan_en`` and ``scan_mode`` must be low in functional operation.

Input link words
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - ``in_kind``
     - Word
     - Contents of ``in_data``
   * - 0
     - Pixel
     - Next pixel of the open subgrid, in raster order
   * - 1
     - First pixel
     - Pixel 0 of a new subgrid; opens its frame
   * - 2
     - Coefficient
     - Phase coefficients of one tile for one slot
   * - 3
     - Pass command
     - Queues one pass

Pixel and visibility words share one layout. Polarization ``p`` (0 to 3)
takes bits ``[32p+31:32p]``, with the real part in the low half and the
imaginary part in the high half, both 16-bit two's complement.

.. list-table:: Coefficient word
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - ``[17:0]``
     - ``u0``
     - u term of channel 0
   * - ``[35:18]``
     - ``v0``
     - v term of channel 0
   * - ``[53:36]``
     - ``w0``
     - w term of channel 0
   * - ``[71:54]``
     - ``du``
     - u step per channel
   * - ``[89:72]``
     - ``dv``
     - v step per channel
   * - ``[107:90]``
     - ``dw``
     - w step per channel
   * - ``[111:108]``
     - ``tile``
     - Tile index ``t = 4R + S`` of ``u_tile_R_S``
   * - ``[115:112]``
     - ``slot``
     - Slot, 0 to 15
   * - ``[127:116]``
     - reserved
     - Ignored

All six fields are 18-bit two's complement, in units of 2\ :sup:`-20`
turn (see the specification, section Arithmetic).

.. list-table:: Pass command word
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - ``[3:0]``
     - ``slot``
     - Slot whose coefficients the pass uses
   * - ``[4]``
     - ``new_subgrid``
     - The pass runs on the subgrid after that of the previous flagged
       pass, counting first-pixel words; 0 runs it on the subgrid of the
       latest flagged pass
   * - ``[127:5]``
     - reserved
     - Ignored

Order rules for the producer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine relies on these rules. A stream that breaks them can stall the
link or give wrong results, and no error is reported.

1. The sixteen coefficient words of a slot (one per tile) come before the
   pass command that uses them.
2. Every subgrid has at least one pass. The first pass command of a
   subgrid has ``new_subgrid`` set and comes, with its coefficient words,
   before the subgrid's first pixel word. Later passes on the same
   subgrid may come before or after its pixels, but before the next
   subgrid's flagged command.
3. A slot that a subgrid's pass uses may be given new coefficients only
   after that subgrid's last pixel word. Coefficient words for a slot that
   is still queued or running wait in the skid buffer, so a stream that
   breaks this rule blocks the link.
4. A subgrid is 1,024 pixel words: one first-pixel word and 1,023 pixel
   words.
5. At most sixteen passes can be queued or running. A further pass
   command waits at the head of the skid buffer, so it must not come
   ahead of pixel words that the queued passes still need.

Up to sixteen passes can be queued. Passes run in the order of their
commands, back to back. Each queued pass keeps the output shift that
``CONTROL`` held at its command's transfer, also when the command then
waits in the skid buffer.

Output link words
-----------------

Each visibility is one word in the layout above: four polarizations of one
channel of one timestep (tile), after the programmed shift, rounding and
saturation. A pass gives ``16 x CHANNELS`` words. Passes leave in the order
of their commands. Within a pass, word ``v = t x CHANNELS + c`` carries tile
``t`` and channel ``c``.

Register port
-------------

A request is presented by raising ``cfg_req`` with ``cfg_write``,
``cfg_addr`` and ``cfg_wdata`` stable. They must stay stable until the
cycle in which ``cfg_ack`` is high, which completes the access. If
``cfg_req`` is still high in the next cycle, that cycle starts a new
access. Accesses to every register cross into the compute domain by a
request/acknowledge handshake. The port raises its request at the first
rising edge of ``cfg_clk`` at which ``cfg_req`` is high, the port is idle
and the acknowledge, seen through its synchronizer, is low. At the rated
clocks ``cfg_ack`` rises at the third ``cfg_clk`` edge after that one, or
up to one edge later for a ``WTERM`` access. The port sees the
acknowledge low at the second edge after ``cfg_ack`` falls and is idle
from that edge on. Back to back, an access takes about seven cycles.

.. list-table:: Register map (word addresses)
   :header-rows: 1
   :widths: 14 18 8 60

   * - Address
     - Name
     - Access
     - Contents
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x444752`` in ``[31:8]``, ``CHANNELS`` in ``[7:0]``
   * - ``0x001``
     - ``CONTROL``
     - RW
     - ``[3:0]`` output shift; other bits read 0
   * - ``0x002``
     - ``STATUS``
     - RO
     - ``[0]`` idle, ``[1]`` subgrid frame open, ``[2]`` resynchronizing
       after a compute reset, ``[3]`` output stalled (new in release 1.4),
       ``[12:8]`` passes queued or running (0 to 16, a pass leaves the count
       when its last pixel is sent), ``[31:28]`` metal
       revision (new in release 1.4); other bits read 0
   * - ``0x003``
     - ``DROPPED_PIXELS``
     - RO
     - Pixel words dropped
   * - ``0x004``
     - ``DROPPED_PASSES``
     - RO
     - Pass commands dropped while resynchronizing
   * - ``0x005``
     - ``TURNAROUND_HOLDS``
     - RO
     - Last pixel beats sent without an immediate drain, because the
       collector had not yet read every result of the previous drain
   * - ``0x006``
     - ``EMPTY_PERIODS``
     - RO
     - Pixel periods left empty because the pixel was not yet written
   * - ``0x007``
     - ``PASSES_DONE``
     - RO
     - Passes whose visibilities have all entered the output buffer
   * - ``0x008``
     - ``OUTPUT_STALLS``
     - RO
     - Rising ``clk`` edges at which ``out_valid`` is high and
       ``out_ready`` is low (new in release 1.1)
   * - ``0x400`` to ``0x5FF``
     - ``WTERM``
     - RW
     - w-term table; address ``0x400 + a`` holds n of pixel ``2a`` in
       ``[15:0]`` and of pixel ``2a + 1`` in ``[31:16]``

Every counter is 16 bits wide in ``[15:0]``, reads 0 in ``[31:16]``,
stops at 65,535 and is cleared by a compute reset. ``CONTROL`` and the
counters are held in the compute domain, so a compute reset clears them
and a configuration reset does not. ``OUTPUT_STALLS`` is incremented at
the stalled edge itself, so the count includes it from the next cycle on.
While the compute reset is asserted ``out_valid`` is low, and no edge is
counted. Addresses ``0x009`` to
``0x3FF`` and ``0x600`` to ``0xFFF`` are unmapped. Up to release 1.0,
``0x008`` was unmapped as well. ``STATUS[0]`` (idle) is 1 when no pass is queued or running and no held
drain is pending. Collection of the last drain may still be going on.

``STATUS[3]`` (output stalled) is set at every rising ``clk`` edge at
which ``out_valid`` is high and ``out_ready`` is low, whatever
``OUTPUT_STALLS`` holds: the counter stops at 65,535, the bit does not.
It is cleared by a compute reset, and when the compute domain answers a
``STATUS`` read without error, at edge 3 of the counter read below. A
``STATUS`` read returns the bit as it stands after edge 2, like the
counters. A stall at the clearing edge 3 itself sets the bit again: set
wins over clear, so no stalled edge goes unreported. A ``STATUS`` write
(completed with ``cfg_error``), a ``WTERM`` access, a read of any other
register and an access refused during a compute reset clear nothing. A
configuration reset alone leaves the bit as it is; see the configuration
reset below for the one read that it abandons after the clear.

``STATUS[31:28]`` (metal revision) counts the changes made in metal
alone on the base of release 1.3: 0 in releases 1.0 to 1.3, where
``STATUS[31:13]`` all read 0, 1 in release 1.4 and 2 in release 1.5.
Software tells the dies apart by this field. Up to
release 1.3, ``STATUS[3]`` read 0 as well.

A read of a counter returns the count of the events at rising ``clk``
edges up to a fixed edge of the access. The edges are numbered from the
one at which the first stage of the request synchronizer
(``u_regs.u_request_sync.stage``) captures the port's request high:

.. list-table:: Counter read in the compute domain
   :header-rows: 1
   :widths: 14 86

   * - ``clk`` edge
     - Action
   * - 1
     - The synchronizer's first stage captures the request high.
   * - 2
     - The synchronized request rises. Events at this edge are the last
       ones in the read.
   * - 3
     - The read data register (``u_regs.u_core.response_data``) takes the
       counter's value, which it holds until the access completes, and the
       acknowledge rises. Events from this edge on are not in the read.

Edge 1 is the first rising ``clk`` edge after the ``cfg_clk`` edge at
which the port raises its request, or the next one if the first stage
resolves late, so from the ports alone the sampled edge is known only to
within one ``clk`` cycle. In RTL simulation edge 1 is the first rising ``clk`` edge strictly
after that ``cfg_clk`` edge.

The access completes with ``cfg_error``, changes nothing, and a read
returns 0, in these cases:

- a write to a read-only register, or any access to an unmapped address,
- an access to ``WTERM`` while ``STATUS[0]`` is 0,
- an access for which the compute domain is in reset at edge 3, or at a
  later edge before it answers the access.

The compute domain answers an access at edge 3, except a ``WTERM`` access
while ``STATUS[0]`` is 1. It answers such a read at edge 5 with the word
that it has read, and such a write at edge 6 when it writes the word
back. A compute reset at any other edge, also one between the answer and
``cfg_ack``, leaves the outcome of the access unchanged.

A ``WTERM`` write changes only its own half of the 64-bit table word (the
compute domain reads, merges and writes back).

Conflicts
---------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests that meet
     - Outcome
   * - Coefficient word for a slot that is queued or running
     - The word waits at the head of the skid buffer until that slot has
       no queued or running pass; the link stalls behind it.
   * - Pass command with sixteen passes queued or running
     - The command waits at the head of the skid buffer.
   * - Write of pixel ``k`` of a new subgrid while a pass on an older
     - The write waits until every pass on older subgrids has read pixel
       ``k``; the link stalls behind it.
   * - Pass on a new subgrid reaching pixel ``k`` before it is written
     - The pixel period is left empty (counted in ``EMPTY_PERIODS``) and
       pixel ``k`` is tried again in the next period.
   * - Subgrid-buffer write and read in one cycle on one macro
     - The read (sequencer) takes the macro; the write waits for a cycle without a read.
   * - Phase-table write and coefficient preload read in one cycle
     - The read takes the macro; the write waits for a cycle without a read.
   * - Output-buffer write (collector) and read (output link) in one cycle
     - The read takes the macro; the write waits for a cycle without a read.
   * - ``WTERM`` access while a pass is queued or running
     - Completes with ``cfg_error``; the table is unchanged.
   * - Pass command transferred after a ``WTERM`` write's ``cfg_req`` rose
       and before its ``cfg_ack``
     - Either the write completes with ``cfg_error`` and changes nothing,
       or it completes normally and the pass uses the new value. No pass
       starts while an access that has reached the compute domain is in
       progress.
   * - ``WTERM`` write while a pass command waits in the skid buffer
     - A waiting command is not queued, so ``STATUS[0]`` can read 1
       while one waits (for two edges after the last pass ends, with the
       command behind a coefficient word for that pass's slot), and the
       write then completes normally. The command's pass uses the new
       value, also when the command was transferred before the write's
       ``cfg_req`` rose.
   * - Register access during a compute reset
     - Refused with ``cfg_error`` or completed normally, by the edges given
       in section Register port.
   * - ``CONTROL`` write while passes are queued
     - Passes already queued keep the shift they took. A command
       transferred after the write's ``cfg_ack`` takes the new shift, one
       transferred before its ``cfg_req`` rose takes the old one, and one
       in between may take either.
   * - Output buffer full
     - The collector stops, result buffers stay full, and the next pass
       turnaround is held (counted in ``TURNAROUND_HOLDS``) until every
       tile's result buffer is empty. No visibility is lost or repeated.

Resets
------

Each reset is asserted asynchronously, then registered twice in its own
domain after its synchronizer, so the logic and the port gates enter reset
on a clock edge. The domain enters reset at the second rising edge of its
clock after its reset port falls, and leaves it at the fourth rising edge
after the port rises. It is in reset at the edges from the third after the
fall to the fourth after the rise. ``in_ready``, ``out_valid`` and
``cfg_ack`` are low while their domain is in reset, so no word is
transferred and no access completes at those edges.

Compute reset alone (``rst_n``):

- The pass queue, running pass, skid buffer, link framing, ``CONTROL``,
  the counters and ``STATUS[3]`` are cleared. The contents of the tiles' accumulators
  and result buffers and of the output buffer are discarded, and no
  visibility leaves until a pass that starts after the reset completes.
  The SRAM contents are kept, among them the w-term table.
- After every compute reset, the power-on one included, the input link
  resynchronizes. Pixel and first-pixel words are dropped and counted in
  ``DROPPED_PIXELS``, and pass commands are dropped and counted in
  ``DROPPED_PASSES``, until a pass command arrives that has
  ``new_subgrid`` set and whose slot has received a coefficient word for
  each of the sixteen tiles since the reset. That command is queued, and
  the resynchronization ends. The next first-pixel word then opens a
  frame. A pixel word that arrives while no frame is open is dropped and
  counted in ``DROPPED_PIXELS``.
- A register access in flight is refused or completes, by the edges given
  in section Register port.

Configuration reset alone (``cfg_rst_n``):

- Only the register port's own state is cleared. An access in flight is
  abandoned without ``cfg_ack``. Compute traffic goes on with the
  configuration that the compute domain holds.
- ``STATUS[3]`` keeps its value, with one exception: a ``STATUS`` read that
  the compute domain has already answered (edge 3 of the counter read) has
  cleared the bit, even when the configuration reset then abandons the
  access before ``cfg_ack``. Such a read returns nothing, so the stalls that
  it cleared go unreported; software that resets the register port in
  mid-access reads ``OUTPUT_STALLS`` to learn of them (release 1.4).
