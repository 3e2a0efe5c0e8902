Mutants of the tile and the top
===============================

Sign-off draws 30 mutants over all modules and 20 more in control logic,
runs every bench run on each, and counts one as caught when a run fails or
hangs. The bars are 26 of 30 and 14 of 20. Each level was run with
``--only lock,design,bench,mutants`` on four threads, before and after the
new tests, with the first draw and with the second (``--seed 2``).

.. list-table::
   :header-rows: 1
   :widths: 10 10 27 27 26

   * - Level
     - Draw
     - Before
     - After
     - Bench time (all runs)
   * - tile
     - 1
     - 28 of 30, 19 of 20
     - 28 of 30, 20 of 20
     - 0.19 s before, 0.51 s after
   * - tile
     - 2
     - not run
     - 30 of 30, 19 of 20
     - 0.48 s
   * - top
     - 1
     - 30 of 30, 16 of 20 (1 proved equivalent)
     - 30 of 30, 18 of 20 (1 proved equivalent)
     - 10.2 s before, 14.9 s after
   * - top
     - 2
     - 28 of 30 (1 proved equivalent), 16 of 20 (1 proved equivalent),
       with the tests for draw 1
     - 30 of 30 (1 proved equivalent), 17 of 20 (1 proved equivalent)
     - 14.2 s

Bench time is sign-off's figure ``rtl_simulation_s``, the simulation time
of all runs of the level's bench, against the limit of 40 s.

New tests
---------

Tile, survivor 99 (``rtl/dgr_tile_phase.sv:77``, the reset of
``sequence_step`` lost). The phase sequence of the latest pixel was never
cut by a reset, because the reset run waited 16 coefficient beats before
the next priming beat, and by then every leftover step had shifted out. The
new run ``restart`` cuts a pass with a reset of one or two cycles right
after a pixel beat and primes the next pass in the first cycle after the
reset ends, with its coefficients loaded before the reset. A leftover
channel step then falls between the steps of the new sequence when the gap
is odd, and the extra add moves the phase of every later channel. The run
does this for gaps of both parities and checks the following pass against
the reference.

::

    99,control,caught,"test=restart,seed=4","rtl/dgr_tile_phase.sv:77: drain.rst_n stuck at 1 as the condition of 'sequence_step <= '0;', in the logic of phase_unit.sequence_step"

Top, survivor 91 (``rtl/dgr_link_in.sv:164``, a subgrid write held by a
read of any macro instead of the same one). Results stay right, and only
the load rate drops, by one cycle in twelve. The new run ``link_rate``
loads subgrid 1's first 256 pixels at one word a cycle while pass 0 reads
pixels 400 onwards from macro 1, and fails on any cycle with ``in_ready``
low. The interface specification gives the rule (section Conflicts: a
write waits for a read in the same cycle on the same macro).

Top, survivor 98 (``rtl/dgr_sequencer.sv:120``, ``entry_valid[after]``
stuck at 0 in ``follow``). Every pass then ends with a priming beat, a
pixel period later than it should, and results stay right. The runs
``back_to_back`` and ``link_rate`` now check that back-to-back passes start
leaving 1,024 x 2 x ``CHANNELS`` cycles apart (12,288 at six channels),
within half a pixel period. Collection takes the same path after every
drain, and the first word of each pass left exactly 12,288 cycles after the
one before in the passing runs.

The second draw of the top, run with these tests, left six survivors, of
which three can be reached by a test.

Top, draw 2, survivor 102 (``rtl/dgr_sequencer.sv:93``, bit 3 of ``head``
stuck at 0 in ``head_valid``). No run had finished more than five passes
after a reset, so the head of the sixteen-entry pass queue never reached
entry 8. The run ``back_to_back`` now runs eight passes back to back and,
once the engine is idle, a ninth from an empty queue whose head is entry 8.
With the mutant the ninth never starts.

Top, draw 2, survivor 14 (``rtl/dgr_reset_sync.sv:13``, the clock of the
compute reset synchronizer's first stage inverted). That stage then takes
the released reset at the falling edge. Every run released ``rst_n`` in the
low phase of ``clk``, where both edges come in the same order, so the domain
left reset at the fourth rising edge either way. The run ``compute_reset``
now ends with a second reset released in the high phase, with a word
waiting. The mutant leaves reset at the third edge and takes the word one
cycle early, while the interface specification (section Resets) has the
domain leave reset at the fourth.

Top, draw 2, survivor 22 (``rtl/dgr_tile_drain.sv:86``, bit 7 of the
saturation limit 32,767 inverted in tile 10). Results between 32,640 and
32,767 then saturate. No run put a tile's result there. The run
``link_rate`` now adds a third pass on its one-pixel subgrid with zero
coefficients in every tile at shift 9, which puts the results of every
tile at 32,702 and -32,704.

Each of these mutants was also put into a scratch copy of the RTL, where
it failed only the runs below.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Runs that fail
   * - tile 99
     - ``restart`` (the second of its three resets)
   * - top 91
     - ``link_rate``
   * - top 98
     - ``back_to_back``, ``link_rate``
   * - top 102
     - ``back_to_back``
   * - top 14
     - ``compute_reset``
   * - top 22
     - ``link_rate``, ``scan_mode``

Survivors that no test can see
------------------------------

The survivors of the last runs::

    tile, draw 1
    survivor 1 (all): rtl/dgr_clock_gate.sv:8: accfile.file_entry[0].gate.clk inverted at pin CLK of accfile.file_entry[12].gate.gate
    survivor 24 (all): rtl/dgr_clock_gate.sv:8: accfile.file_entry[0].gate.clk inverted at pin CLK of accfile.file_entry[14].gate.gate
    tile, draw 2
    survivor 93 (control): rtl/dgr_tile_phase.sv:109: phase_unit.channel_step inverted as the condition of 'end else if (channel_step) begin', in the logic of phase_unit.u_term
    top, draw 1
    survivor 93 (control): rtl/dgr_sequencer.sv:250: u_sequencer.pixel_go stuck at 1 in 'pixel_go || prime_go', in the logic of u_sequencer.beat_valid
    survivor 110 (control): rtl/dgr_regs_core.sv:146: u_regs.u_core.start stuck at 1 as the condition of 'if (start) begin', in the logic of u_regs.u_core.wterm_word
    top, draw 2
    survivor 96 (control): rtl/dgr_sequencer.sv:188: bit 2 of the value after 'if (pop && !results_read) begin' stuck at 0, in the logic of u_sequencer.gap
    survivor 101 (control): rtl/dgr_tile.sv:59: u_tile_1_2.pixel_beat stuck at 1 in 'pixel_beat && bus_ctrl[CTRL_NEXT]', in the logic of u_tile_1_2.next_beat
    survivor 105 (control): rtl/dgr_tile.sv:31: u_tile_0_2.bus_valid stuck at 1

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 50

   * - Level
     - Mutant
     - Change
     - Why no run within the specification can fail
   * - tile
     - 1, 24 (draw 1)
     - clock inverted at pin CLK of the clock gate of accumulator entry 12
       (1) or 14 (24)
     - The entry is then written at the falling edge, half a cycle early,
       with the value that the rising edge would have written. Nothing but
       read ports 0, 1 and 2 reads an entry, so the change shows only when
       an entry is read in the cycle of its write. Under the beat rules
       read ports 0 and 1 read pair j at least ``2 x CHANNELS - 2`` cycles
       after writing it for the pixel before, and read port 2 reads entry i
       in cycle ``W + i`` of a drain that follows the last pixel at once,
       while the next pass writes it in cycle ``W + 2 x CHANNELS + i / 2``. Only entry
       ``4 x CHANNELS - 1`` (23) meets its write. A held drain reads
       every entry before the next pass writes it. Simulation without
       delays can't see the half cycle at entries 12 and 14.
   * - tile
     - 93 (draw 2)
     - ``channel_step`` inverted as the condition of the ``u_term`` add
     - Equivalent. The u term of channel c is used at sequence step 2c.
       Both designs add ``du`` exactly once between steps 2c and 2c + 2
       (the mutant at the even step, the design at the odd one), and every
       pixel beat with ``next`` loads the term anew before step 0.
   * - top
     - 93 (draw 1)
     - ``pixel_go`` stuck at 1 in ``beat_valid``
     - Equivalent at the outputs. Every cycle without a beat then carries a
       pixel beat with every control bit clear and an index of 0. The
       broadcast puts zeros on its data, and a tile acts on a pixel beat
       only through ``pixel``, ``next``, ``next_new`` and ``last``, so it
       ignores the beat. It breaks beat rule 1 at the tile pins. A monitor
       of rules 1 and 4 at the pins of ``u_tile_0_0`` in the top bench made
       every run fail on rule 1 with this mutant (at CHANNELS 2, 4 and 6)
       and passed every run without it, but sign-off's design check refuses
       a bench that reaches inside the design (``bench/inside``), so the
       monitor is not kept.
   * - top
     - 110 (draw 1)
     - ``start`` stuck at 1 as the load condition of ``wterm_word`` and
       ``wterm_half``
     - The two then follow the held request address, which changes only
       when the register port starts an access. A ``WTERM`` access uses
       them at most six ``clk`` edges (5.7 ns) after its request rises,
       and the port can take a new address at the earliest two
       ``cfg_clk`` edges (10 ns) after that request, even when a
       configuration reset abandons it. At the specified clocks the two
       designs write and read the same word.
   * - top
     - 101, 105 (draw 2)
     - in tile 6, ``pixel_beat`` stuck at 1 in ``next_beat`` (101); in
       tile 2, ``bus_valid`` stuck at 1 (105)
     - Equivalent inside the top. The sequencer clears the beat's kind and
       control bits in every cycle without a beat, so the tiles never see
       ``next`` set, or a kind other than pixel, without a valid beat. The
       tile's own bench drives random kinds and controls in idle cycles and
       catches both there.
   * - top
     - 96 (draw 2)
     - bit 2 of the drain gap after a held turnaround stuck at 0, so the
       drain beat comes 20 cycles after the last pixel beat instead of 24
     - Not visible at the pins. Beat rule 4 asks for ``4 x CHANNELS``
       cycles, but every sum of the last pixel is written 17 cycles after
       its beat, and a drain reads entry i ``i + 2`` cycles after its own
       beat, so a drain beat 20 cycles after the last pixel still reads
       final sums. The words leave 4 cycles earlier, which nothing
       specifies. The monitor described for mutant 93 checks this spacing,
       but in no run does the collector finish within ``4 x CHANNELS``
       cycles of a held ``last`` pixel beat. The only held drain
       (``backpressure``) comes about 5,600 cycles after it, so the
       mutant passed every run with the monitor too.

The half-cycle write of mutants 1 and 24 is a timing fault. It would show
in timing as paths of the accumulator file that start or end at the
falling edge. Mutant 96 needs a run in which the collector finishes just
after a held ``last`` pixel beat, and a check of the tile bus that the
bench may not make. The others change no output at the specified clocks or inside the top, and
sign-off's proof gives up on them after its time limit.

Release 1.1
-----------

The whole sign-off run of ``signoff/dgr_top_eco1.toml`` (``make signoff``
of commit b92f352) drew its mutants from the patched copy of the sources,
with the bench patch of release 1.1. All 30 of the general draw were
caught, and 18 of 20 in control logic, with one more proved equivalent.
Mutant 15 lies in the new logic (``out_ready`` stuck at 0 in
``output_stall``, ``dgr_top.sv:281``) and is caught by the exact count of
``OUTPUT_STALLS`` after traffic ends. The two survivors are 93 and 110,
the same as in release 1.0, for the reasons given above. Lines were
covered to 99.878% and branches to 99.402%, with the same three places
missed as in release 1.0.

Release 1.4
-----------

The whole sign-off run of ``signoff/dgr_top_eco2.toml`` with ``--record``
(development build, design of commit 5969651) and its run with the
release bars drew their mutants from the patched copy with the bench
patches of releases 1.1 and 1.4. Both draws are the same: all 30 of the
general draw were caught, and 18 of 20 in control logic, with one more
proved equivalent. The two survivors are 93 and 110, the same as in
releases 1.0 and 1.1, for the reasons given above. Mutant 15 is release
1.1's (``out_ready`` stuck at 0 in ``output_stall``), caught again. No
mutant of this draw lies in release 1.4's new logic (the
output-stalled flag, its clear and the two read bits), so mutation says
nothing about how well the bench sees that logic; a draw aimed at those
lines was not run. The new logic is covered by lines and branches, and by
the targeted edge runs of ``make status-flag-edge``. Lines were covered to
99.879% (824 of 825) and branches to 99.407% (503 of 506), with the same
three places missed as in release 1.0.

Release 1.5
-----------

The whole sign-off run of ``signoff/dgr_top_eco3.toml`` with ``--record``
(development build, commit b92a6fb) drew its mutants from the patched
copy with the bench patches of releases 1.1, 1.4 and 1.5. All 30 of the
general draw were caught, and 18 of 20 in control logic, with one more
proved equivalent (107, the second entry's load condition). The two
survivors are 93 and 110, as in releases 1.0 to 1.4. No mutant of this
draw lies in the new shift registers of the skid buffer, so mutation
says nothing about how well the bench sees them; a draw aimed at those
lines was not run. The bench run ``shift_capture`` fails on release 1.4's
copy, which lacks them. Lines were covered to 99.879% (827 of 828) and
branches to 99.407% (503 of 506), with the same places missed as in
release 1.4.

