Tile of release 1.2 at 893 ps
=============================

The grade's tile is placed in release 1.0's outline, so its netlist must
start inside the floorplan check's band of 58 +- 1% of that core. Two
netlists were run through the release's scripts with the grade's
constraints, at 4 threads for the comparison and at 8 for the build that
was signed off.

Netlist
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (flow's timer, slow corner)
     - Release 1.0's netlist
     - Synthesized at 893 ps
     - Change
   * - cells, area
     - 11,480, 2,007.4 um2
     - 11,680, 2,023.0 um2
     - +0.8% area, 58.44% of the core
   * - placed, ideal clock
     - +3.2 ps (``cmul.product_imag``)
     - +17.3 ps (``w_high_product``)
     - +14.1 ps
   * - after the tree, before repair
     - -14.2 ps, 44 endpoints
     - +1.1 ps
     - +15.3 ps
   * - after repair (aim +10 ps)
     - +26.1 ps
     - +25.1 ps
     - -1.0 ps
   * - routed
     - +21.3 ps, hold +9.5 ps
     - +29.3 ps, hold +8.3 ps
     - +8.0 ps

The netlist synthesized at 893 ps was kept for its routed figure. Both
pass the band. After repair the two are within 1 ps, so most of the gain
is the repair's own work at the new period.

Sign-off
--------

``signoff run signoff/dgr_tile_g1120.toml`` passed (27 items, ``record``
written on the second run). The first run failed only ``record``, since
the table had no row for the level yet, and its GDS was streamed again
while it ran by the make rule that led to the change in the final stage
(a GDS is now streamed only when its DEF changes). Its figures against release 1.0's
tile, as recorded in ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (943 ps)
     - Release 1.2 (893 ps)
   * - setup, slow corner
     - +38.3 ps
     - +36.1 ps (``phase_unit.running[72]`` to ``v_term[17]``)
   * - hold, fast corner
     - +8.5 ps
     - +8.4 ps
   * - power on the workload, typical corner
     - 6.63 mW
     - 7.13 mW
   * - drop, VDD
     - 0.23%
     - 0.32% (limit 1%)
   * - cell area, wire length
     - 2,410.7 um2, 68,214 um
     - 2,441.1 um2, 69,020 um

Its clock latency is 141.8 ps at the slow corner with 13.6 ps of skew and
31.7 ps of slew at the typical corner (limit 60), and its port registers
lie within 5.1 ps of the mean arrival (limit 44.65 ps). Lines and branches
are covered to 99.75% and 99.66%, and 93.3% of the mutants are killed,
with the release's survivors.

The tile's own routed reports at 893 ps: clock latency 148.0 to 164.5 ps
at the slow corner (16.4 ps spread); accumulator-file ports +199.1 ps
(read 1) at the slow corner and +38.9 ps hold (write 1) at the fast one,
over 805.7 um2 of cells (33.0% of the tile's cell area); SLVT 13.95% of
the placed and 7.72% of the routed cells. The floorplan check passed with
a starting utilization of 58.44%, and the LEF is release 1.0's
(42968d0c...). The placed netlist is equivalent to the RTL (``make
g1120-tile-equiv``), and scan shift passed through both chains (1,834 and
1,835 flops) of the routed netlist.

.. image:: routed.png
   :width: 280

The routed tile of release 1.2, with its pin band at the north end of the
east edge.
