Second pass of the top: clock slew, reset hold, sign-off
========================================================

.. image:: routed.png

Both levels were built again from an empty build folder, the tile at
commit 6d3651d and the top at 46fa63a (no input of the tile changed between
them), the tile to GDS in one minute and the top in five. Both were signed
off whole, the tile since the top counts each tile instance with the tile's own run.
Both runs end in SIGNOFF PASS::

    SIGNOFF PASS dgr_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS dgr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Clock slew
----------

The first pass failed ``clocks`` on leaf buffers that also drove an SRAM
clock pin. With a buffer of its own for each SRAM (``post_cts.tcl``) the
worst clock slew at the typical corner is 27.3 ps::

    before  fail slew/func/TT: 62.371 ps (at most 60), u_broadcast.row_ctrl[27]$_DFF_P_/CLK; 66 of 3488 pins over
    after   pass slew/func/TT: 27.28 ps (at most 60), u_broadcast.row_valid[7]$_DFF_P_/CLK; 0 of 3488 pins over

Reset hold in shift mode
------------------------

The first whole run on the SRAM-buffer database then failed ``slack`` on
one endpoint::

    fail hold/shift/FF: -0.000233 ns (at least 0), rst_n to reset_pipe_n[0]$_DFF_P_/D; 1 of 10590 endpoints miss

In shift mode ``scan_mode`` bypasses the reset synchronizer, so ``rst_n``
reaches the first reset pipe register through one gate. The flow had timed
the layout with the functional constraints, which false-path every hold
check from the resets, so that path was never repaired. The flow now reads
``constraints/dgr_top_flow.sdc``, the functional case analysis with the
common constraints and no reset exception. The tree's repair then gives
the path 49 ps of hold (estimated). The routing ECO
(``flow/dgr_top/route_eco.tcl``) reads each mode's constraints on the routed
tree and repairs any path under the 8 ps margin. In this run it found the
worst hold at 11.1 ps in both modes and added no buffer.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - This run
   * - hold buffers, after the tree / after global route
     - 1,190 / 405
     - 928 / 244
   * - setup, slow, func (sign-off, tiles by their Liberty)
     - +52.3 ps
     - +118.3 ps
   * - hold, fast (sign-off)
     - +0.4 ps (shift)
     - +10.8 ps (both modes)
   * - clock slew, typical
     - 62.4 ps
     - 27.3 ps
   * - static IR drop, VDD / VSS
     - 0.87% / 0.81%
     - 0.87% / 0.78%
   * - power, workload at the typical corner
     - 155.9 mW
     - 155.9 mW

The setup figure leaves out the paths inside the tiles, which sign-off
times through the tile's Liberty. Its worst path runs from ``out_ready`` to
``u_link_out.word[193]``.

Flat timing and clock tree
--------------------------

Flat timing of the routed top with every tile instance's netlist and
parasitics (``make top-flat-timing``, ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - func
     - slow
     - +34.6
     - +15.4
   * - func
     - fast
     - +221.5
     - +8.0
   * - shift
     - slow
     - +5,255.7
     - +28.2
   * - shift
     - fast
     - +5,622.4
     - +8.8

This record first named the worst setup path as one from ``u_tile_2_3``
to ``u_tile_1_3/multiplier[0].cmul.real_sine[17]``, which would join two
tiles. That layout's database no longer exists, so the statement could
not be checked again, and it is withdrawn. The likeliest cause is that the
path list shows the same path in all sixteen instances, nearly tied, and
the two ends were read from different rows. No functional path joins
two tiles. Only the scan chain passes from one tile to the next. In flat
timing the port budgets count from the mean arrival of every register,
tiles included (322 ps slow), while sign-off counts only the top's own
(257 ps), so the port paths read 65 ps worse flat.

Insertion delay and skew, from the ``clk`` pin to every flop of the compute
domain, tiles included (``make top-insertion``, late arrivals with the 5%
derate, ps):

.. list-table::
   :header-rows: 1

   * - Group
     - Slow min / mean / max
     - Fast min / mean / max
   * - top registers (3,400)
     - 262.5 / 269.9 / 276.7
     - 171.9 / 176.4 / 180.7
   * - SRAMs (7)
     - 278.2 / 280.7 / 287.0
     - 179.8 / 182.1 / 185.6
   * - earliest tile
     - 313.5 / 320.0 / 327.6 (u_tile_1_0)
     - 199.0 / 205.2 / 209.5 (u_tile_2_2)
   * - latest tile
     - 322.0 / 328.6 / 336.2 (u_tile_3_1)
     - 210.9 / 217.0 / 221.3 (u_tile_1_3)
   * - compute domain
     - insertion 336.2, skew 73.7
     - insertion 221.3, skew 49.4

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift through the routed netlists (``make signoff-scan-tile signoff-scan-top``)
     - PASS, 10 chains, 62,188 flops, 0 wrong bits
   * - four-state reset check (``make xcheck``)
     - PASS at both levels
   * - channels (``make top-check``)
     - PASS, widest plain channel 11.94 um
   * - SLVT share (``make top-check``)
     - PASS, top 6.78%, tile 10.07% of cells
   * - outline (``make top-outline``)
     - FAIL, 268.866 x 375.3 um, aspect 1.396 against 1.1, listed in ``signoff/pending``
   * - hand-off views (``make views``)
     - written, GDS, LEF, three Liberty corners, netlist, SPEF and both modes' constraints

Bad inputs
----------

Each of the top's own checks was run once on an input made wrong on
purpose, and each failed:

.. list-table::
   :header-rows: 1

   * - Input
     - Check
     - Result
   * - the routed DEF with row 0 moved 8 um north
     - ``channels.py``
     - FAIL, widest plain channel 19.94 um, exit 1
   * - a 370 x 390 um die, then a DEF without ``DIEAREA``
     - ``outline.py``
     - PASS (aspect 1.054), then exit 2
   * - functional constraints with 400 ps more setup uncertainty
     - ``flat_timing.tcl``
     - FAIL, setup -337.4 ps at the slow corner, exit 1
   * - an insertion limit of 300 ps
     - ``clock_insertion.tcl``
     - FAIL, insertion 336.2 ps at the slow corner, exit 1
   * - constraints without a clock
     - ``handoff_sdc.tcl``
     - error, no clock, no file written

``flat_timing.tcl`` only printed its table before this pass. It now fails on
any negative setup or hold slack, so ``make top-flat-timing`` and
``make signoff`` stop on a flat miss.

One command from a clean clone
------------------------------

``make signoff THREADS=8`` was then run in a fresh clone of commit 80661eb
(the same flow as 46fa63a) with an empty home folder. It took 65 minutes,
rebuilt the same top DEF, and ended::

    SIGNOFF PASS dgr_tile: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS dgr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    outline: FAIL: 268.866 x 375.300 um, 100,905 um2, aspect 1.396, limit 1.1
    make signoff: failed: top-outline

Every other step passed with the figures above. The clone had no copy of
the locked limits beside it, so ``lock`` had nothing to compare there. It
passed in the runs of the working copy.

Not checked
-----------

The deck of the ``drc`` check ran on 206 of the die's 1,026 windows, as
sign-off draws them.

Worst flat paths of release 1.0
-------------------------------

The routed databases of the ``make signoff`` run of release 1.0 (commit
dd92221) were timed flat again, with every tile's netlist and parasitics,
in each mode at each corner (``make top-flat-timing``, whose paths report
now names the tile instance or level of each end). Slacks in ps:

.. list-table::
   :header-rows: 1
   :widths: 8 8 8 30 34 8 14

   * - Mode
     - Corner
     - Check
     - Start
     - End
     - Slack
     - Where
   * - func
     - slow
     - setup
     - ``out_ready``
     - ``u_link_out.word[253]``
     - +14.5
     - top, input port
   * - func
     - slow
     - hold
     - ``u_tile_0_0/operand_sample[38]``
     - ``u_tile_0_0/multiplier[1].cmul.imag_sine[1]`` (SI)
     - +23.4
     - one tile, scan
   * - func
     - fast
     - setup
     - ``out_ready``
     - ``u_link_out.word[253]``
     - +204.6
     - top, input port
   * - func
     - fast
     - hold
     - ``u_tile_0_0/operand_sample[53]``
     - ``u_tile_0_0/multiplier[1].cmul.real_cosine[6]`` (SI)
     - +9.0
     - one tile, scan
   * - shift
     - slow
     - setup
     - ``in_valid``
     - ``u_link_in.spare_data[89]``
     - +5,457.7
     - top, input port
   * - shift
     - slow
     - hold
     - as func, slow
     -
     - +23.4
     - one tile, scan
   * - shift
     - fast
     - setup
     - ``u_tile_0_3/phasor_unit.channel_sine[48]``
     - ``scan_out[1]``
     - +5,705.9
     - tile to port
   * - shift
     - fast
     - hold
     - as func, fast
     -
     - +9.0
     - one tile, scan

The worst path inside a tile reads +33.1 ps at the slow corner (``u_tile_1_3``,
``phase_unit.nterm[9]`` to ``w_high_product[24]``), and the worst path
between tiles is a scan hop with over 600 ps of setup.

Flat setup (+14.5 ps) is 24 ps under the top's own sign-off (+38.4 ps)
because of where the port budget is counted from, not because of any
path. On the worst flat path, the data after the external delay, the
capture clock, the uncertainty and the setup time agree with the timing
of the top with the tiles as macros to 0.01 ps. The budget's reference is
the register nearest the mean clock arrival. Flat, that mean is taken
over 62,199 registers, 58,704 of them inside tiles, and comes to 270.4 ps,
so the reference is a tile flop at 291.0 ps. With the tiles as macros the
mean is taken over the top's own registers (248.4 ps), and the reference
is a top flop at 266.9 ps. The 24.0 ps between the two references is the
whole difference. Flat timing therefore reads input setup and output hold
at the ports about 24 ps pessimistic, and input hold and output setup
about 24 ps optimistic. Sign-off's port checks are the ones that bind.

The worst path inside a tile reads the same flat as for the tile alone in
the same timer (+33.15 against +33.17 ps). In the block its clock reaches
both flops about 140 ps later (138.4 ps of the top's tree, and 3.7 ps more
in the tile's root buffer, whose input slew is 71.7 ps against 36.5 ps),
and 18.3 ps more clock reconvergence pessimism removal cancels the
derate on the longer common path. The tile's own sign-off reads +38.3 ps
for that path with its own extraction. The 5.1 ps between the two is
extraction, not the block.
