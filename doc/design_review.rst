Design review
=============

The plan was reviewed twice before the RTL was written, by readers who
had only the requirements and the plan. Each finding below gives the case
that failed, its severity, the change made to the plan, and the test or
run that covers it. Findings DR-1 to DR-8 come from the first review and
R2-1 to R2-6 from the second. The floorplan was later revised to balance
the SRAM columns and bring the block near to square. DR-9 to DR-12 come
from a review of that revision in the plan, and R3 findings from a
reading of its derivation in the specification. R4 findings come from a
review of the plan of release 1.1 (the output-stall counter and its ECO).

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Back-to-back passes: one drain read port has ``4 x CHANNELS - 1``
       cycles for ``4 x CHANNELS`` entries, so the last entry was read
       after the next pass overwrote it.
     - high
     - Entry 0 is taken from write port 0's add register in cycle ``W``,
       entries 1 onwards through read port 2.
     - Top bench, back-to-back run, every word checked; regression at
       ``CHANNELS`` 2, 4 and 6; tile bench, back-to-back passes.
   * - DR-2
     - ``out_ready`` held low: the output buffer filled while a tile still
       held results, the turnaround went on, and the drain overwrote them.
     - high
     - A pass and the previous drain start only when every result buffer
       is empty; each hold is counted.
     - Top bench, output stall run.
   * - DR-3
     - A pass on a new subgrid read pixel ``k`` before it was written, and
       a command placed after the pixels cost a gap at each subgrid change.
     - high
     - Commands and coefficients precede the pixels, with a new-subgrid
       flag; a written-pixel test holds pixel ``k`` and leaves empty
       periods.
     - Top bench, producer pause and subgrid-per-pass runs.
   * - DR-4
     - Compute reset alone mid-subgrid shifted every later subgrid, and a
       word was taken while in reset.
     - high
     - Link framing by ``in_kind``; ``in_ready``, ``out_valid`` and
       ``cfg_ack`` gated by the domain's reset.
     - Top bench, compute reset run.
   * - DR-5
     - A w-term reload during passes mixed old and new ``n``.
     - medium
     - ``WTERM`` accesses complete only while the engine is idle, else
       with ``cfg_error``.
     - Top bench, register run.
   * - DR-6
     - Unbroken SRAM columns left only M6 for 800 wires per side across
       the spine.
     - high
     - Each SRAM column is split by gaps in line with channels A and C.
       Superseded by the revised floorplan, whose buses cross over the
       macros on M6 (DR-9).
     - Top floorplan and global route with its congestion map.
   * - DR-7
     - A grid of M7 to M9 alone could not reach the SRAMs or the spine's
       rows, and M6 straps in the gaps took crossing tracks.
     - medium
     - M1 and M2 rails and M5 straps in the spine, no M6 straps in the
       gaps.
     - Top power-grid run, check_power_grid and IR drop.
   * - DR-8
     - ``in_ready`` depended on the presented word, leaving about 150 ps
       for 230 ps of logic.
     - medium
     - Both links registered on the block side, with a two-entry skid
       buffer.
     - Placed timing of the top; top bench, random valid and ready run.
   * - R2-1
     - Subgrids A, B and C with one pass each: a single written-pixel
       count restarted for C made B's pixels look unwritten while C's
       writes waited for B, and the engine hung.
     - high
     - Subgrids are numbered modulo 4 in the loader and in each queued
       pass, and the written test compares numbers first.
     - Top bench, three-subgrid run.
   * - R2-2
     - A drain held by a full output buffer took entry 0 from an add
       register that had since taken the sums of later pairs.
     - high
     - A drain started by a drain beat reads every entry through read
       port 2.
     - Tile bench, delayed drain; top bench, long output stall.
   * - R2-3
     - A pass command sent before its coefficients, or a seventeenth pass
       before the pixels, blocked the link for ever.
     - medium
     - Producer rules: coefficients precede the command, and a slot is
       reused only after the subgrid's last pixel word.
     - Interface specification, order rules; top bench streams keep them.
   * - R2-4
     - An asynchronously asserted reset changed ``in_ready`` and
       ``out_valid`` inside the neighbours' setup window and reached
       synchronous logic untimed.
     - medium
     - Two plain registers follow each reset synchronizer, and their
       output drives the logic and the port gates.
     - Top bench, reset runs (timing of ``in_ready`` after ``rst_n``);
       setup and hold of the reset registers in sign-off timing.
   * - R2-5
     - After a compute reset, leftover unflagged pass commands ran on a
       half-loaded subgrid, and a command whose coefficients were lost ran
       with old ones.
     - high
     - After a compute reset, pixel words and pass commands are dropped
       and counted until a flagged command whose slot received all
       sixteen coefficient words since the reset.
     - Top bench, compute reset run.
   * - R2-6
     - A shift written during traffic could scale one pass's results two
       ways, and the pass that took a new shift was not defined.
     - medium
     - Each pass takes the shift at its command and carries it to its
       drain.
     - Top bench, register run.
   * - DR-9
     - With no M6 straps over the SRAM columns, the M5 straps over a macro
       could be fed only at their ends: about 324 ohm along an 84 um
       strap, about 4% of drop at 3 mW per macro from one end, against
       the top's 2%.
     - high
     - Stacked vias from M5 to M8 at every M8 strap crossing the M5
       straps, every 10.8 um, with two rows of cuts. Their M6 pads are
       counted against the crossing tracks (about 1,260 of 1,312 left per
       macro).
     - Top power grid: check_power_grid on each net after the grid is
       built; sign-off IR drop of the top, and the drop at the SRAMs'
       supply pins (``make top-ir-columns``); global route of the
       crossing with its congestion map.
   * - DR-10
     - The tile's clock pin sits about 10 um from its corner, and the
       farthest flop of a 54 x 68 um tile is about 110 um of wire away,
       so the tile's tree is nearer 165 to 200 ps than the 150 ps of the
       first split.
     - medium
     - The cap of 595 ps is kept, and the tile's share is taken from its
       measured tree.
     - Tile clock tree: insertion and spread of the routed tile at both
       corners (``make tile-reports``); block insertion and skew at both
       corners (``make top-insertion``).
   * - DR-11
     - The outline rule named no level, and the revised tile is 1.25 times
       as tall as it is wide.
     - low
     - The near-square rule is the block's. The tile's aspect follows
       from the row height.
     - Outline check of the routed block (``make top-outline``).
   * - DR-12
     - The layers row gave the top's supply as M7 to M9, while the spine
       also carries M1 and M2 rails and M5 straps, so a layer check
       written from the row would fail.
     - low
     - The specification lists the spine's M1, M2 and M5 with M7 to M9.
     - Floorplan check of the top's supply layers (``make top-floorplan-check``).
   * - R3-1
     - Tile rows placed at whole channel widths put the pins of rows 0, 1
       and 2 between the top's M4 tracks (up to 0.024 um off), where no
       wire on the track grid reaches them.
     - high
     - Each row is moved by less than one track toward its channel until
       every pin is on a track; SRAMs stand on multiples of 0.048 um.
       Channels A and C come to 11.976 um.
     - Top floorplan script (stops when no origin puts the pins on
       tracks); detailed route of the top with no unreached pin.
   * - R3-2
     - A tile tree of 200 ps and a trunk of about 400 ps reach 600 ps,
       over the 595 ps cap, and the cap is judged with the late derate.
     - medium
     - The trunk is held to about 360 ps, and the cap is stated on late
       arrivals with the derate.
     - Block insertion and skew at both corners (``make top-insertion``).
   * - R3-3
     - The tile is sized at six channels, while the statement of work
       plans four; at four the tile would be 53% full.
     - medium
     - No change. ``CHANNELS`` is 6 in this design, the legal setting
       nearest the estimated size, and the tile is sized for it.
     - Tile floorplan check (utilization within 1% of 58%).
   * - R3-4
     - The one-end drop of an M5 strap over a macro was given as 4%; with
       seven or eight straps per net sharing 4.3 mA it is about 12%.
     - low
     - Figure corrected. The stacked vias every 10.8 um are kept.
     - Top IR drop at the SRAMs' supply pins (``make top-ir-columns``).
   * - R3-5
     - The register port, its clock and reset and the scan ports had no
       edge in the floorplan, so a pin-side check had no rule for them.
     - low
     - They are on the south edge over the strip, west of the ``out_``
       link.
     - Top floorplan check, pin edges (``make top-floorplan-check``).
   * - R3-6
     - The top's cell ceiling of 24,000 is not twice the 11,000 cells
       planned for the top.
     - low
     - No change. The ceiling is twice the statement of work's estimate
       of 12,000, and the top's count stands well under it.
     - Sign-off cell count of the top.
   * - R4-1
     - The ECO takes the filler cells out and puts them back, so every
       filler would count as removed and added in the frozen placement
       check and in the cell bounds.
     - high
     - No change. The frozen comparison leaves fill out of placement and
       of the cell figures (release 1.1's run counts 289 cells added and
       99 removed). Fill is still removed and put back whole, because new
       cells may land anywhere in the spine's rows.
     - Sign-off of release 1.1, ``frozen`` and ``goals``.
   * - R4-2
     - The new scan segment starts on a chain flop's output net, which
       the repair may not touch. With the new flops on a later leaf, hold
       on that shift path at the fast corner could go below 0 and stay.
     - high
     - No change. Sign-off times this path in mode ``shift`` at every
       corner. Should it miss, the chain flop's output net must be given
       to the repair, which release 1.1 did not need.
     - Sign-off of release 1.1, hold in mode ``shift`` at the fast
       corner; scan shift simulation of the ECO's netlist.
   * - R4-3
     - The leaf that takes the 16 new flops loads every existing sink on
       it later, and the latest leaf pushes insertion delay and skew the
       wrong way; nothing rechecked them.
     - medium
     - Insertion delay, skew and clock slew are judged again on the ECO's
       database. The leaf's limit stays at the largest leaf plus 16, and
       the latest leaf is kept, because ``out_ready`` and the counter's
       own paths need the late arrival.
     - ``make eco1-insertion``; sign-off ``clocks`` and ``electrical`` of
       release 1.1.
   * - R4-4
     - The bound of 110 removed cells did not follow from the plan's
       numbers; a read mux of 16 bits suggests 150 or more.
     - medium
     - The count is taken from the release database: releasing the 17
       data pins leaves 99 cells that drive nothing. The plan now says
       so, and the bound stays at 110.
     - Sign-off of release 1.1, ``goals`` (cells removed).
   * - R4-5
     - V7 carries only supply vias above the signal layers, yet was left
       out of the frozen layers.
     - medium
     - V7 is frozen with M8, V8 and M9. The lower grid shares its layers
       with signal wires and is judged by the grid and drop checks.
     - Sign-off of release 1.1, ``frozen``, ``grid`` and ``ir``.
   * - R4-6
     - ``out_ready``'s port buffer now also drives the counter's enable,
       and the existing selects of the output registers on that net were
       not timed again.
     - medium
     - Every path is timed again at sign-off on the ECO's database; the
       port buffer is a start cell and stays as it is.
     - Sign-off of release 1.1, ``slack``; ``make eco1-flat-timing``.
   * - R4-7
     - The placement window reached y = 55 um against a stated distance of
       40 um, a write to ``0x008`` still fails although the text said the
       address was no longer an error, and the cell bound had no room for
       antenna diodes.
     - low
     - Text corrected (a read at ``0x008`` is no longer an error). The kit
       has no antenna rules, so no diode is added.
     - Sign-off of release 1.1, ``antenna`` (not applicable) and
       ``goals``.
