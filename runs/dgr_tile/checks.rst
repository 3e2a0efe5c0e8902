Floorplan and SLVT checks on bad inputs
=======================================

Both check scripts were run on the placed tile, where they pass, and then on
inputs made wrong on purpose (kept under ``build/checks``). Each bad input
failed.

.. list-table::
   :header-rows: 1

   * - Input
     - Script
     - Result
   * - placed DEF
     - ``check_floorplan.py``
     - PASS, exit 0
   * - placed DEF with ``res_data[0]`` moved to the west edge
     - ``check_floorplan.py``
     - FAIL (pin edge), exit 1
   * - placed DEF with one SI pin taken off its net
     - ``check_floorplan.py``
     - FAIL (chain 0, chains cover, chain balance), exit 1
   * - a DEF that does not exist
     - ``check_floorplan.py``
     - FAIL, can't read the inputs, exit 2
   * - placed DEF, six-channel netlist in the four-channel outline
     - ``check_floorplan.py``
     - FAIL (utilization 67.39%), exit 1
   * - functional constraints with a delay on a port that does not exist
     - the flow's checks after detailed placement
     - FAIL (a constraint matches nothing), placed DEF removed
   * - placed netlist
     - ``slvt_share.py``
     - PASS, SLVT 5.86%, exit 0
   * - placed netlist with every RVT cell renamed to SLVT
     - ``slvt_share.py``
     - FAIL, SLVT 80.80%, exit 1

The lines that failed::

    FAIL  pin edge           210 pins, 1 off the east edge, such as res_data[0]
    FAIL  chain 0            scan_in[0] -> scan_out[0]: 238 flops, 0 SI pins after 238 flops
    FAIL  chains cover       2073 of 3669 scan flops on the chains
    FAIL  chain balance      lengths [238, 1835]
    check_floorplan: FAIL: can't read the inputs: [Errno 2] No such file or directory: 'build/checks/missing.def'
    FAIL  utilization        synthesized 1995.4 um2 is 67.39% of the core, target 58 +- 1%
    slvt_share: FAIL: SLVT 80.80% of cells, limit 32%

The flow's own checks after detailed placement
(``dgr_tile_checks_placed.txt``) failed once too, on the supply pins of the
buffers that the scan stitch adds at the scan ports. The stitch script now
ends with ``global_connect``.

Routed flow and reports
-----------------------

The scripts of the outline, the routed stages and the tile's reports were
run on bad inputs too (kept under ``build/checks``). Each one failed.

.. list-table::
   :header-rows: 1

   * - Input
     - Script
     - Result
   * - synthesis results without an ``area`` line
     - ``outline.py``
     - exit 1, no area line
   * - a platform folder without ``fakeram_256x128.lef``
     - ``outline.py``
     - exit 1, no such file
   * - flow settings without the outline include
     - ``check_floorplan.py``
     - exit 2, no ``DIE_AREA``
   * - the first outline against the placed DEF
     - ``check_floorplan.py``
     - FAIL (die, core, keep-out), exit 1
   * - global route log whose last congestion total is 3
     - overflow check of the global route rule
     - exit 1
   * - a file with no congestion report
     - overflow check of the global route rule
     - exit 1
   * - constraints without a clock
     - ``clock_report.tcl``
     - error, no clock
   * - a prefix that matches no instance
     - ``accfile_report.tcl``
     - error, no instance under ``acc_file``
   * - constraints without a clock
     - ``accfile_report.tcl``
     - error, 1,487 pins not timed
   * - a routed stage without its SPEF (``6_1_fill``)
     - ``timing_report.tcl``
     - error, no parasitics
   * - two corners in one session
     - ``views.tcl``
     - error, give exactly one corner
