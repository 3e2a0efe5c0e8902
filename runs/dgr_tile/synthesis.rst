Tile synthesis and the choice of CHANNELS
=========================================

The tile was synthesized at each legal channel count from the same RTL, with
the slow Liberty of the LVT, RVT and SLVT cells, the tile's constraints at
943 ps and every register kept under its RTL name. The counts below are all
cells of the netlist. Only three of them (ties and buffers) are not logic.

.. list-table::
   :header-rows: 1

   * - CHANNELS
     - Cells
     - Registers
     - Area (um2)
     - SLVT share
     - Estimated slack
   * - 2
     - 8,815
     - 2,173
     - 1,389.9
     - 10.2%
     - +2 ps
   * - 4
     - 10,422
     - 2,921
     - 1,715.1
     - 8.9%
     - +1 ps
   * - 6
     - 11,376
     - 3,669
     - 1,995.4
     - 6.7%
     - +1 ps

Every count is well under the planned 27,000 cells. The accumulator file
and result buffer grow with CHANNELS, while the multipliers, phase unit and
phasor lookup do not, so the size moves by only about 500 cells a channel.
Six channels come nearest to the plan, and the package now sets
``CHANNELS`` to 6. The other two rows are kept to show the choice
(``make tile-synth-channels``).

The registers are 32% of the cells, and the scan swap that follows the
floorplan makes each of them about 25% larger (SDFHx1 against DFFHQNx1).
