Release 1.0
===========

Release 1.0 is the design at commit dd92221. It was built and signed off
once from a clean clone of that commit, with an empty build folder and an
empty home folder, on 6 threads (``make signoff THREADS=6``). The run took
74 minutes 26 seconds and ended with::

    SIGNOFF PASS dgr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dgr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    make signoff: every step passed

Every own step of that run passed: tile floorplan and scan chains, the
top's floorplan, flat timing in both modes at both corners, insertion
delay and skew, channels, SLVT share, outline, the drop at the SRAMs, scan
shift through all chains of both routed netlists and the four-state reset
check. The accumulator-file report of every tile instance
(``make top-accfile``) and the read-back of the views
(``make views-check``) were written afterwards and run on the same build
folder. Both passed, and both are now steps of ``make signoff``.

The sign-off command was then run with its release bars on both levels,
on that build folder:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time
   * - ``dgr_tile``
     - ``SIGNOFF PASS dgr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults``
     - 8 minutes
   * - ``dgr_top``
     - ``SIGNOFF PASS dgr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``
     - about 28 minutes

With the release bars the ``record`` check also passes: the figures of
both runs match those in ``runs/signoff.csv``. The top's figures of the
release run::

    setup_slack_ns=0.038414 hold_slack_ns=0.009307 power_mw=155.47 die_area_um2=94732
    bench_cycles_per_visibility=128 synth_cells=10863 timed_endpoints=21542

Targets against results
-----------------------

Release 1.0 was built from a clean checkout and signed off by one
``make signoff`` run and by the sign-off command's release run on both
levels. Every target below is met and nothing is open. The hand-off views
are built by ``make views`` and read back by ``make views-check``. What
chip integration receives and must provide is in ``doc/integration.rst``.

Figures are from the ``make signoff`` run of commit dd92221 above, which
gave the same figures as the runs of commit 5a3b97e recorded in
``runs/dgr_top/balanced_columns.rst``.

.. list-table::
   :header-rows: 1
   :widths: 22 22 30 26

   * - Target
     - Specification
     - Result
     - Run
   * - Compute clock, setup at SS 0.63 V 100 C, 5% OCV
     - 943 ps
     - tile +38.3 ps, top +38.4 ps (sign-off, tiles by their Liberty); flat +14.5 ps, +33.1 ps with sign-off's port reference
     - ``runs/dgr_top/balanced_columns.rst``, ``runs/dgr_top/flat_reference.rst``
   * - Hold, slow and fast
     - no negative slack
     - tile +8.5 ps, top +9.3 ps (sign-off); flat +9.0 ps
     - same
   * - Throughput
     - at most 128 cycles per visibility
     - 128.0 (bench workload, CHANNELS 6)
     - top bench, run ``test=workload``, sign-off ``bench``
   * - Insertion delay, clk pin to any flop
     - 595 ps
     - 308.8 ps slow, 204.8 ps fast
     - ``make top-insertion``
   * - Skew in the compute domain
     - 100 ps
     - 48.2 ps slow, 39.3 ps fast
     - same
   * - Clock slew at the typical corner
     - at most 60 ps
     - tile 31.9 ps, top 27.3 ps
     - sign-off runs of each level
   * - SLVT share
     - at most 32%
     - tile 8.9%, top 2.3%
     - ``make top-check``
   * - Tile starting utilization
     - 58%
     - 57.99%
     - ``make tile-check``
   * - Plain channels between tiles
     - at most 12 um
     - 11.976 um (A, C), 4.392 um (B), 6.588 um (columns)
     - ``make top-check``
   * - Static IR drop
     - 1% tile, 2% top
     - tile 0.31%, top 1.33% (at the w-term table)
     - sign-off runs of each level, ``make top-ir-columns``
   * - Power, workload at the typical corner
     -
     - 155.5 mW
     - sign-off run of the top
   * - Block outline
     - near-square (long side at most 1.1 times the short)
     - 310.77 x 304.83 um, aspect 1.019
     - ``make top-outline``
   * - Die area
     - at most 105,000 um2 block, 3,800 um2 tile
     - 94,732 um2, 3,721.9 um2
     - sign-off goals
   * - Size
     - tile about 11,400 cells, top about 11,000 (planned size corrected at the first synthesis)
     - tile 11,480 and top 10,863 synthesized; 222,618 placed in the block
     - ``doc/integration.rst``
   * - Sign-off
     - SIGNOFF PASS at both levels
     - tile PASS, top PASS
     - ``runs/signoff.csv``

.. image:: dgr_top/routed.png
   :width: 600

The routed top of release 1.0 with its sixteen tiles (run
``runs/dgr_top/balanced_columns.rst``).

Views
-----

``make views`` of that run wrote these files (SHA256SUMS in
``build/views``). The GDS carries the time it was written, so a rebuild
gives the same layout under another checksum.

::

    6688160affc30394e12cb93b1a16a60da483b0c2de8caf3df900fec3ee6c5c51  dgr_tile/dgr_tile.gds
    42968d0c5beb491781657a9bf056836bb8170c03ca3e4efe41432156524f5de8  dgr_tile/dgr_tile.lef
    c437081de574a0b6a27dff0a3b3085fcbe42cfed58e1a72cd1d85e51dabc243a  dgr_tile/dgr_tile.spef
    6ddc9a30b273c4ed0f04980cc21cc240e23bc02c9f0dfa7e3de3aaada47e6f6d  dgr_tile/dgr_tile.v
    a3d0595c85b80fbf6ef65c2522f96ab7f2a6e856290a01c3db79591dd77dd552  dgr_tile/dgr_tile_fast.lib
    6f7c0b16f20ff39a358bf7e2a44da8aa6685deaa1b48bc97281ebdfccb4062a1  dgr_tile/dgr_tile_func.sdc
    eec7a4b2793c93c24ff736eda7966f92587d6efdbdd1423e420177166510ec43  dgr_tile/dgr_tile_shift.sdc
    54f95b10e827549defdbb14823c2193488757a698141c2f90cca2229b0691cd9  dgr_tile/dgr_tile_slow.lib
    de4c386aedb7e2099677d2e125d39dfb1a728f191bfdac0c5acb633058ae534b  dgr_tile/dgr_tile_typ.lib
    07487858e05ed26bd7f2dd1a7e34af632bac70d9e47ffcb218fdf6f7f11e17a4  dgr_top/dgr_top.gds
    7d51d2f7985352aae8ae905a89fb74f2cc3ffdd2d759b11edea1b9b154bf0ce9  dgr_top/dgr_top.lef
    7cfe9a6d3f2e1303401b04091016cc41a46017f80c2643c0c0cbb0d756ecfa55  dgr_top/dgr_top.spef
    45b72922f9438ceafa61d02a930e765b8ea93f058d80b639de512a890f308eff  dgr_top/dgr_top.v
    54a77cb33eab38265f90b775208b304201899b09e1fc64085ae5d7be34cc70e7  dgr_top/dgr_top_fast.lib
    397c148551c951949c992b3eee4bf6541c530a51357542a9483f77972b9c0e36  dgr_top/dgr_top_func.sdc
    743393ea3411e288e5db7daaad9821c0444443d42ec71ff34b07eeacc878c7be  dgr_top/dgr_top_shift.sdc
    284d80b4370c995de31da1fa86f65141e9dc50483f431105e1b6bb5ca0a3a442  dgr_top/dgr_top_slow.lib
    82a1092157da221b5536151606d7bc6b1c9156a3ad4a1f63773f59254bda99fb  dgr_top/dgr_top_typ.lib

Not covered
-----------

The SRAM paths rest on the kit's typical-only model and are estimates.
The GDS was not read back apart from sign-off's DRC and LVS, nor were the
typical Liberty and the shift-mode constraints (integration notes,
section Hand-off views). The mutant survivors of the release runs (tile 1
and 24, top 93 and 110) are the ones recorded in
``runs/verification/mutants.rst``, section Survivors that no test can
see.
