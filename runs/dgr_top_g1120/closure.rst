Top of release 1.2 at 893 ps
============================

The grade's top is release 1.1's patched RTL synthesized at 893 ps against
the grade tile's views, laid out with the release's scripts and the
grade's constraints. Three builds decided its settings.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Build
     - Change
     - Result
   * - 1
     - none: the release's scripts
     - placed -23.1 ps (reset fan-out into ``u_link_in``), after the tree
       and repair +40.3 ps; routed +39.6 ps setup and +25.3 ps hold in
       the flow's timer. The LEF differed from release 1.0's: the
       release's pin script places pins by the netlist, and 352 pin
       shapes moved.
   * - 2
     - every signal pin placed at its layer, place and size in release
       1.0's abstract (``flow/dgr_top_g1120/pins.tcl``)
     - LEF equal to release 1.0's (7d51d2f7...); routed +89.4 ps setup
       in the flow's timer. Sign-off failed one item, ``electrical``: slew
       of 355 ps at ``u_tile_0_0/scan_en`` and 345 ps at
       ``u_tile_1_0/scan_en`` at the slow corner, limit 320 ps. Every
       other item passed (setup +87.5 ps, hold +7.7 ps, 165.2 mW).
   * - 3
     - a buffer for the ``scan_en`` pins of every two neighbouring tiles
       before global routing (``flow/dgr_top_g1120/scan_enable.tcl``)
     - SIGNOFF PASS, 29 items: setup +88.0 ps, hold +7.7 ps.

Pins. The release's pin script constrains each group of pins to a region
of an edge and lets the placer choose the slots, so a new netlist moves
them. The grade reads release 1.0's LEF and places each pin exactly there,
and fails if the netlist's ports and the LEF's pins differ (seen on a LEF
with ``in_data[7]`` taken out: "the netlist has 368 signal ports, ... has
367 signal pins"). Setup in the flow's timer rose from +39.6 to +89.4 ps
with release 1.0's pins, and ``in_valid`` from +79.9 to +150.5 ps. Release
1.3 traced the cause with a rebuild of build 1, below.

Pin placement and slack. The release's pin script and release 1.0's abstract
put every signal pin on the same edge, on M5 and in the same order. With the
script the north group (``in_valid``, ``in_ready``, ``in_kind``, ``in_data``)
lies 2.88 um further east, and no south pin moves more than 1.6 um. A rebuild
with the release's pin script and build 3's scan enable buffers reproduced
build 1 (placed -23.1 ps on the same reset path, routed +37.0 ps and
``in_valid`` +79.2 ps). After the tree the rebuild was ahead of build 3. The
two part at the repair after global routing. In build 3 its sizing pass was
kept, with 607 cells resized (453 of them to SLVT), and raised the repair's
worst slack from +17.4 to +78.4 ps. In the rebuild the same pass lowered it
from +34.3 to +32.9 ps and was taken back, and no endpoint was under the
10 ps margin, so no cell changed. Routed, both builds are limited by
``out_ready`` through the output link's stall logic to ``u_link_out.word``,
from the same pin and an input buffer 8.6 and 9.3 um from it. Of the 50.3 ps
between them, 34.9 ps lie in the data path and 13.4 ps in the register's setup
time, because the rebuild drives the next-state gates through a BUFx6f and a
BUFx3 with 30 loads (65 ps slew) into an RVT AO332x1, where build 3 has one
BUFx10 and SLVT AO32x1 gates. The clock adds 2.1 ps, as the port reference is
11.5 ps later in the rebuild and the capture registers 9.3 ps later. At
``in_valid`` the global placement also put the input buffer 47.5 um from the
pin, beside its logic, where build 3 has it 4.8 um away, so the port's wire
and the buffer take 59.4 ps against 25.6 ps. A sizing pass alone on the
rebuild's global route database, with a 60 ps margin, reached +97.1 ps setup
and +132.3 ps at ``in_valid``, with +14.1 ps hold at the slow corner. The
difference therefore comes from the repair steps that the flow kept, not from
the pins. The rebuild was not signed off, its scan enable step placed two buffers
where build 3 has four, and the sizing probe's fast-corner hold and SLVT
share were not read.

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 32 12 18

   * - Build
     - Stage
     - Setup
     - Worst path
     - ``in_valid``
     - ``in_valid`` pin to register
   * - 1, rebuilt
     - after the tree
     - +39.3 ps
     - ``out_ready`` to ``u_link_out.word[100]``
     - +122.3 ps
     - 31.7 um
   * - 3
     - after the tree
     - +32.2 ps
     - ``u_sequencer.head[1]`` to ``u_link_in.spare_data[122]``
     - +97.1 ps
     - 34.5 um
   * - 1, rebuilt
     - global route
     - +33.3 ps
     - ``out_ready`` to ``u_link_out.word[19]``
     - +63.4 ps
     - 56.3 um
   * - 3
     - global route
     - +79.9 ps
     - ``u_tile_0_3/scan_out[1]`` to ``scan_out[1]``
     - +119.5 ps
     - 40.7 um
   * - 1, rebuilt
     - routed
     - +37.0 ps
     - ``out_ready`` to ``u_link_out.word[6]``
     - +79.2 ps
     - 56.3 um
   * - 3
     - routed
     - +87.3 ps
     - ``out_ready`` to ``u_link_out.word[217]``
     - +142.0 ps
     - 40.7 um

Slacks are of the functional mode at the slow corner, with placement
estimates after the tree, global route estimates and extracted parasitics
when routed. The distance is Manhattan, from the pin's centre to the D pin of
the register that ends the path.

Scan enable. The top has rows only in its strip, so a net from the strip
to the tiles can be buffered only at its source. In build 2 one BUFx8
drove the ``scan_en`` pins of a whole column's four tiles over about
45 fF of wire. The global route's repair had passed it, and a slew repair
on the routed, extracted database did not cure it either: with
``scan_en`` held at 0 by the constraints the router's timer read 322 ps
there, and 370 ps with the constant taken off, where sign-off read 355 ps.
No buffer could stand along the wire, so the repair could not split the
net. Release 1.0 had one driver for every two tiles, and build 3 makes
that structure explicitly. ``scan_en`` is constant in both modes, so the
four buffers change no timed path.

Sign-off of build 3
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (943 ps)
     - Release 1.2 (893 ps)
   * - setup, slow corner
     - +33.0 ps
     - +88.0 ps
   * - hold
     - +9.3 ps
     - +7.7 ps
   * - power on the workload, typical corner
     - 155.5 mW
     - 165.2 mW
   * - cells synthesized
     - 10,931
     - 10,900

Own checks on build 3 (``make signoff`` runs each of them):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - flat timing
     - func slow +30.3 ps setup, inside a tile (``phase_unit.running[72]``
       to ``v_term[17]``, +36.1 ps in the tile alone), fast +214.2 ps;
       hold +20.1 ps slow and +8.0 ps fast; shift +5,520.6 and
       +5,708.7 ps. The port reference is the same register in the flat
       session and in the session with the tiles as macros
       (``u_link_out.word[332]`` at the slow corner, 0.00 ps apart).
       ``out_ready`` to ``word[217]`` reads +88.9 ps flat against sign-off's
       +88.0 ps, and to ``counter[85]`` +115.0 ps against +107.5 ps.
   * - insertion and skew
     - 306.7 ps and 53.6 ps slow, 203.8 ps and 45.0 ps fast (limits 595
       and 100)
   * - accumulator file, every tile instance
     - worst port +199.2 ps setup and +87.5 ps hold slow, +534.3 ps and
       +38.9 ps fast
   * - drop at the SRAMs
     - 1.38% at the w-term table, limit 2%
   * - channels, SLVT, outline, floorplan
     - 11.976 um; top 5.22%, tile 7.72%; 310.77 x 304.83 um; macro
       slots, 370 pin edges and supply layers as release 1.0's
   * - scan shift
     - all ten chains of the routed netlists, chain 8 of 3,414 flops as in
       release 1.1
   * - four-state reset check
     - passed on the grade's copy of the sources
   * - views
     - LEF of both levels equal to release 1.0's; Liberty with the same
       pins and arcs

.. image:: routed.png
   :width: 600

The routed top of release 1.2.

Figures of builds 1 and 2 and of the slew repair on the routed database
were read with the flow's timer or sign-off on scratch copies of the build
folder, whose logs are not kept.
