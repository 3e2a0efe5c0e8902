Design review
=============

The plan was reviewed twice before the RTL was written, by readers who
had only the requirements and the plan. Each finding below gives the case
that failed, its severity, the change made to the plan, and the test or
run that covers it. Findings DR-1 to DR-8 come from the first review and
R2-1 to R2-6 from the second.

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
