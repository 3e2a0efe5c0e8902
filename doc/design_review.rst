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
G findings come from the review of the speed grade's plan in the
architecture (G-1 to G-5) and from a reading of the grade's plan in the
specification, section Release 1.2, by a reviewer who had only the
requirements, the architecture and that plan (G2-1 to G2-16). S findings
come from the review of the spare-cell base's plan in the architecture
(S-1 to S-5) and from a reading of the plan in the specification, section
Release 1.3, by a reviewer who had only the requirements, the architecture
and that plan (S2-1 to S2-7). E findings come from the review of the
metal-only change's plan in the architecture (E-1 to E-4), and R5 findings
from a reading of the plan in the specification, section Release 1.4, its
connection list, patch and ECO script, by a reviewer who had only the
requirements, the architecture and those files (R5-1 to R5-5). R15
findings come from a reading of the plan in the specification, section
Release 1.5, its patch, connection list and generator, by a reviewer who
had only the requirements and those files (R15-1 to R15-7).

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
   * - G-1
     - Flat timing fails on any negative slack. Release 1.1's
       ``out_ready`` to ``counter[92]`` read +0.8 ps flat, so -49.2 ps at
       893 ps, while the plan counted only sign-off's -17 ps. The flat
       check took the port budget's reference from another register than
       sign-off, 24 ps apart.
     - high
     - The flat check now takes its reference from a session of the top
       with the tiles as macros, as sign-off does, shows both references
       and fails if they differ by more than 0.1 ps. The plan counts the
       worse of the sign-off and flat figures.
     - ``make g1120-flat-timing``, ``make top-flat-timing`` and ``make
       eco1-flat-timing`` (references and the ``out_ready`` slacks beside
       sign-off's).
   * - G-2
     - Fixed tile outline. A grade netlist 1.7% larger than release 1.0's
       leaves the floorplan check's 58 +- 1% band, and widening the tile
       breaks the drop-in LEF.
     - medium
     - The grade's tile is synthesized at 893 ps inside the band (2,023.0
       um2, 58.44%) and placed in release 1.0's outline.
     - ``make g1120-tile-check`` (starting utilization); the LEF of both
       grade levels compared with release 1.0's (``make g1120-views-
       check``).
   * - G-3
     - SLVT aimed at the accumulator file, whose ports keep about 200 ps,
       would take the tile over the 32% cap and gain nothing.
     - medium
     - Closure aims at the failing paths. The accumulator file stays as
       released.
     - SLVT share of both grade levels (``make g1120-top-check``);
       accumulator-file port slacks of every tile instance at both
       corners (``make g1120-accfile``).
   * - G-4
     - The tile's constraints hard-code 943 ps and 377 ps on the scan
       ports, so a grade built from them would be timed at 943 ps.
     - medium
     - The grade has its own constraints by level and mode in
       ``constraints/g1120``; the release's stay as they are.
     - Sign-off ``sdc`` and ``constrained`` of both grade levels;
       releases 1.0 and 1.1 rebuilt in ``make signoff`` with their
       recorded DEF and view checksums.
   * - G-5
     - A GDS carries its write time, so a rebuilt release GDS can't match
       a recorded checksum.
     - low
     - Releases keep equal routed DEFs and LEF, netlist and Liberty
       checksums; their GDS is judged again. The final stage now streams
       a GDS only when its DEF or inputs change in content.
     - ``make signoff`` from a clean clone: checksums compared, sign-off
       of every level.
   * - G2-1
     - The plan put the registers of the ``in_`` link at the south end of
       the spine; its pins and ``dgr_link_in`` are at the north end.
     - high
     - Text corrected. The input link's registers are at the north end
       and are treated as capturing registers, which lose what they
       arrive before the reference.
     - Sign-off ``slack`` of ``dgr_top_g1120``; flat timing of the grade.
   * - G2-2
     - Closure was forecast in the flow's own timer, which differs from
       sign-off.
     - high
     - The plan gives the flow's raw slack and margin apart, release
       1.1's timer figures beside sign-off's, and the grade is judged by
       sign-off and flat timing on the routed databases.
     - Sign-off of both grade levels; ``make g1120-flat-timing``.
   * - G2-3
     - Flat timing of the ``out_ready`` paths stays 8 to 14 ps under
       sign-off after the reference is fixed, so the flat miss is larger
       than the plan stated.
     - high
     - Measured on releases 1.0 and 1.1 with the new reference: the
       remaining gap is 2.5 to 8.2 ps, from sign-off's own extraction
       (its clock arrives about 9 ps later at the slow corner). The
       grade's flat figures are judged on their own.
     - ``runs/dgr_top/flat_reference.rst``; ``make g1120-flat-timing``.
   * - G2-4
     - The tile's expected gains did not add up: after repair release
       1.0's netlist and the grade's synthesis are within 1 ps.
     - medium
     - The netlist is chosen on the routed figures: the grade's synthesis
       routed at +29.3 ps in the flow against +21.3 ps for release 1.0's
       netlist.
     - ``runs/dgr_tile_g1120/closure.rst``; sign-off of
       ``dgr_tile_g1120``.
   * - G2-5
     - "Within 100 ps of the mean" allows a 200 ps spread, and a
       capturing register loses by arriving early, not late.
     - medium
     - Every register of the compute domain lies within the 100 ps window
       (latest less earliest); the plan names both directions.
     - ``make g1120-insertion``; sign-off ``clocks`` (port skew).
   * - G2-6
     - Failing classes were taken from the worst path of each level only;
       every path under +50 ps at 943 ps fails at 893 ps, the SRAM read
       into the centre register among them.
     - medium
     - Every path is judged at sign-off and flat on the grade's
       databases. The broadcast stays at 6 cycles and the accumulator
       loop at 3.
     - Sign-off ``slack`` of both grade levels; ``make g1120-flat-
       timing``; locked bench.
   * - G2-7
     - The values of the constraints that follow the period were not
       listed: the reset's bound and the crossings' bounds shrink with
       it.
     - medium
     - The plan lists them with their 893 ps values.
     - Sign-off ``slack`` and ``exceptions`` of ``dgr_top_g1120``.
   * - G2-8
     - No power or drop estimate at 893 ps.
     - medium
     - The plan gives about 164 mW and 1.40% for the block and 0.25% for
       the tile; the grid stays.
     - Sign-off ``power`` and ``ir`` of both grade levels; ``make
       g1120-ir-columns``.
   * - G2-9
     - Scan shift was not in the plan, and the mode of the 357.2 ps scan-
       port budget was not said.
     - medium
     - 357.2 ps applies in ``func``; ``shift`` keeps 10 ns and 4 ns
       outside. Scan shift is simulated through every chain of both
       routed grade netlists.
     - ``make g1120-scan-shift-tile``, ``make g1120-scan-shift-top``;
       sign-off hold in ``shift`` at the fast corner.
   * - G2-10
     - Hold was not reported.
     - low
     - Hold after repair at the fast corner is given.
     - Sign-off ``slack`` (hold) of both grade levels.
   * - G2-11
     - The ``in_`` and ``out_valid``/``out_data`` paths had no figures.
     - low
     - Figures added from release 1.1's routed top.
     - Sign-off ``slack`` of ``dgr_top_g1120``.
   * - G2-12
     - The fallback order aimed at paths with margin and named an ECO
       that conflicts with a new implementation.
     - low
     - Order changed to sizing and SLVT, register placement, clock
       arrival, and the flow's own repair on the routed database; an RTL
       change last.
     - Not needed: both levels closed with the first attempt
       (``runs/dgr_top_g1120/closure.rst``).
   * - G2-13
     - The reset fan-out row was short by 45 ps after the tree, not 23
       ps.
     - low
     - Corrected.
     - ``runs/dgr_top_g1120/closure.rst``.
   * - G2-14
     - 893 ps is 1.1198 GHz, not quite 1.12 GHz.
     - low
     - The plan says the grade is defined by its limits' 893 ps.
     - Sign-off ``lock`` and ``sdc`` of both grade levels.
   * - G2-15
     - Some reports of the statement of work and items of the
       architecture were missing from the plan.
     - low
     - The plan's section Reports lists them.
     - ``make g1120-accfile``, ``make g1120-insertion``, ``make
       g1120-top-check``; ``make signoff``.
   * - G2-16
     - The tile boundary's wording mixed the spine side's 40 ps with the
       tile side's 163 ps, and did not say from which arrival the budgets
       count.
     - low
     - Corrected: the budgets count from the mean clock arrival at the
       registers of the level that is timed.
     - Sign-off ``slack`` of both grade levels.
   * - S-1
     - Spare flops left off the chains break full scan as soon as a metal-only fix uses one, and the chain check counts them as flops on no chain.
     - high
     - Spare flops are SDFHx1 scan flops, sinks of their domain's tree, created before the stitching step, which chains them by place; a fix rewires only the data input and the output.
     - Spare check items 5 and 6 and the scan shift through every chain of both routed spare levels (``make spare-scan-shift-tile``, ``make spare-scan-shift-top``), with the spare flops in the chain lengths.
   * - S-2
     - A spare check that holds every input tied and every output open fails on every correct spare flop, whose clock and scan pins are connected.
     - medium
     - The check holds gate inputs and flops' data inputs tied, gate outputs open, flop outputs driving only the next scan input, and each flop on its domain's tree and chain.
     - ``make spare-check-tile`` and ``make spare-check-top`` passing on both spare levels; ``make spare-check-fail`` on release 1.2's databases.
   * - S-3
     - The tile starts at 58.44% of a fixed core against a band of 57 to 59%, so spares of 1% of the core would fail the floorplan check.
     - medium
     - Nine groups of 1.895 um2, 17.06 um2 in all, put the tile at 58.94%; the floorplan check counts the spare area.
     - ``make spare-tile-check`` (utilization item with the spares).
   * - S-4
     - A metal-only fix cannot add cells, so a new path into an SRAM input (about 50 ps of hold) can't meet fast-corner hold with one buffer and two inverters.
     - medium
     - Each group holds two (tile) or three (top) of the kit's hold buffers; the plan's mapped fixes give setup and fast-corner hold.
     - ``make spare-fixes`` (masked enable through HB4 and HB2: +185 ps of hold at the fast corner); the next release's ECO sign-off.
   * - S-5
     - A group near the register block with ``clk`` flops alone can't serve a register-port fix without moving a flop to the other tree.
     - medium
     - Every group within 40 um of the register block's cells holds a ``cfg_clk`` flop beside its ``clk`` flop.
     - Spare check item 8 (reach) on ``dgr_top_spare``; chain 9's length in the scan shift of the top.
   * - S2-1
     - The mapped status bit fed the AOI21 straight into the flop, so the bit followed its condition a cycle late instead of holding: no hold term and no reset.
     - medium
     - The bit is held in QN: ``QN' = (QN | s) & reset_n`` with an AO22 (one input tied high) and an OAI21, read through the second AO22.
     - ``make spare-fixes`` (status_set and status_read rows, hold loop at the fast corner).
   * - S2-2
     - The coverage item bounds only a group's centre: one spare dragged to a corner moves the centre 2.5 um and leaves its kind 17.5 um from a cell.
     - low
     - The check also bounds each spare's distance from its group's centre (8 um).
     - Spare check item 7 on both spare levels (widest cell 7.55 um in the tile, 5.62 um at the top).
   * - S2-3
     - The check is seen to fail only on databases without spares, which does not exercise its other failure paths.
     - low
     - ``make spare-check-faults`` plants one fault an item in copies of both routed spare databases and requires the check to fail that item in each, after passing the unmodified database.
     - ``make spare-check-faults`` in ``make signoff`` (9 faults in the tile, 10 at the top).
   * - S2-4
     - The tie rule as written put 17 pins on the ``tielo`` of a top group with two flops.
     - low
     - Pins shared evenly between the two ties, at most 16 each.
     - Spare check item 2; the creation step stops on a tie over 16 pins.
   * - S2-5
     - The fix budget of about 300 ps was short: the masked enable's chain is about 393 ps, and the timing had no uncertainty or OCV.
     - low
     - ``make spare-fixes`` applies 28 ps and 8 ps of uncertainty and 5% of OCV; the plan states what each fix's cells add (150 ps for a decode, 370 ps for a masked enable with hold buffers) and counts the endpoints of the register block, sequencer and output link with that much slack.
     - ``make spare-fixes``; ``make spare-block-slack``.
   * - S2-6
     - Reach has 6.35 um of margin: group 07 lies 46.35 um from the register block's cells, so a register block placed further north would leave it without a ``cfg_clk`` flop.
     - low
     - None in the plan: the reach item judges the placed block on every build and fails if it moves.
     - Spare check item 8 (register block at y = 20.25 to 51.84 um in ``dgr_top_spare``).
   * - S2-7
     - The plan said the four-state reset check counts the spare flops, but it runs on the RTL.
     - low
     - Plan corrected: the check runs on release 1.2's RTL and does not see the spares.
     - ``make spare-xcheck``.
   * - E-1
     - The set term taken from what ``OUTPUT_STALLS`` counts: after 65,535 stalls the counter's enable, into which synthesis merged the saturation compare, stays low, so ``STATUS[3]`` is never set again until a compute reset.
     - high
     - The set term is built from the ``out_valid`` net and the ``out_ready`` net behind its input buffer, whatever the counter holds.
     - Bench patch, ``status_flag`` run (counter saturated, ``STATUS`` read, one more stall, the bit read set); model test ``test_status_stalled_after_counter_saturates``; ``make eco2-terms`` (the tapped nets are ``out_valid`` and ``out_ready``).
   * - E-2
     - A ``STATUS`` read answered at edge 3 clears the bit; a configuration reset before ``cfg_ack`` abandons the access, and the stall is never reported.
     - medium
     - No metal-only change avoids it: the bit is cleared when the compute domain answers, and the interface specification says so under the configuration reset.
     - Bench patch, ``status_flag`` run (configuration reset just after edge 3, first read after it reads 0); ``make status-flag-edge`` (configuration resets at random points); model test ``test_status_read_abandoned_by_configuration_reset``.
   * - E-3
     - No read strobe exists. A clear from start and decode alone clears the bit on a refused write; a select without the compute reset puts 1 into ``response_data[28]`` on an access refused during reset; a select with the read misses the contents that a refused ``STATUS`` write loads.
     - medium
     - The read select is ``start_ready & status_address`` (start, compute reset released, not ``WTERM``, address ``0x002``) into bits 3 and 28; the clear is that select with the access a read.
     - Equivalence of ``dgr_top_eco2``; ``make eco2-terms``; bench patch (``STATUS`` write and a read refused during a compute reset clear nothing, the refused read returns 0).
   * - E-4
     - Release 1.1's ECO script destroys a touched net's whole wire; ``out_ready`` and other tapped nets run up to M5 to M7, so rerouting them whole changes V5 and above.
     - medium
     - No incremental global route is opened, every other net is held, the listed nets are kept to M2 to M5, and tapped nets keep their wires and vias with only a branch added.
     - ``[frozen]`` of ``dgr_top_eco2`` with V5 and above held; ``make eco2-wires``; the mask list (``make mask-list``, ``make mask-list-fail``).
   * - R5-1
     - The configuration bounded rerouted nets at 0, where the ECO changes 24 nets' wiring: the goal would fail.
     - high
     - The bound is the connection list's 24 nets.
     - Sign-off goals of ``dgr_top_eco2``.
   * - R5-2
     - The layer range of the listed nets was set with a command that only the team's router has, in a layout script outside ``tools/``; stock OpenROAD stops at that line.
     - medium
     - The command moved into a router hook in ``tools/``, which the ECO stage sources.
     - ``make eco2-route``; ``make eco2-wires`` (no change on V5 or above).
   * - R5-3
     - The bench did not check the data of a ``STATUS`` read refused during a compute reset, so a select without the reset (bit 28 read as 1) passed it; only equivalence saw it.
     - low
     - The interface specification says such a read returns 0, and the bench checks it.
     - Bench patch, ``status_flag`` run; equivalence of ``dgr_top_eco2``.
   * - R5-4
     - Two hold figures for the flag's data input: +10.4 ps from the ECO stage's session, +17.1 ps in the plan's table.
     - low
     - The plan names both sessions: the ECO stage times with the flow's SDC and both corners loaded, the table with the functional SDC one corner a session. Sign-off's figure is in the record.
     - Sign-off ``slack`` and ``corners`` of ``dgr_top_eco2``.
   * - R5-5
     - The plan left out the mask list in the integration notes, each tapped net's hold, and several own checks (flat timing, insertion and skew, accumulator-file ports, SLVT, drop, views, the LEF, the rebuild of releases 1.0 to 1.3); the interface's compute-reset list omitted ``STATUS[3]``.
     - low
     - Added to the plan, the integration notes and the interface specification.
     - ``make signoff``: the own checks of release 1.4 and ``make release-checksums``.

   * - R15-1
     - The routing text kept the listed nets to M2 to M5, where the hook and the routed ECO use M2 to M7 and ten unlisted nets moved; the rerouted-net bound of 71 counted only the list.
     - high
     - The text gives the layer range that was routed and why, the wiring check accepts the ten moved nets only by name, and the bound is 81, the list's 71 nets and the ten named neighbours.
     - ``make eco3-wires`` (fails with a neighbour left off its list); sign-off ``goals`` and ``frozen`` of ``dgr_top_eco3``.
   * - R15-2
     - The taps lengthen the skid buffer's enable nets by up to 90 um; the second entry's enable carries the top's worst setup, which falls from +77.3 to +62.6 ps in the flow.
     - medium
     - Not changed: the slack stays positive. Loading ``spare_shift`` whenever the second entry is empty would drop those taps, but is a different RTL change. The plan gives the cost in its Timing section.
     - Sign-off ``slack`` of ``dgr_top_eco3``; ``make eco3-paths``.
   * - R15-3
     - A pass command waiting in the skid buffer is not queued, so ``STATUS[0]`` reads 1 for two edges after the last pass ends and a ``WTERM`` write completing then reaches a command transferred before it; the Conflicts table did not give that outcome.
     - medium
     - The interface specification gives the outcome in Conflicts. The RTL is unchanged.
     - Not covered by a bench case.
   * - R15-4
     - The integration notes said that a release 1.4 test program applies unchanged, but eight spare flops, the queue's shift registers and two response bits capture other values.
     - medium
     - The notes say that test programs must be simulated again on release 1.5's netlist.
     - Scan shift through every chain of the ECO's netlist.
   * - R15-5
     - The generator took the enables from fixed pin positions of two cells whose terms come in opposite order, and checked only that they are complementary.
     - low
     - The generator checks the kind registers' next states against the enables that it found.
     - ``make eco3-plan``; equivalence of ``dgr_top_eco3``.
   * - R15-6
     - The interface specification did not mark the shift rule as new in release 1.5.
     - low
     - The integration notes, section Release 1.5, state what earlier releases do; the interface specification states the rule of the current release.
     - Reading.
   * - R15-7
     - The plan had no timing section and did not say how the checks see the change; the bench never writes ``CONTROL`` while both entries hold commands.
     - low
     - Both sections are written. The bench case with both entries holding commands is not added.
     - Bench ``shift_capture``; the own checks named in the plan.
