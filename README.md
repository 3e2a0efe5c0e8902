# Conger-DGR

Conger-DGR is the image-domain degridder engine of a radio-telescope
imaging accelerator, built in ASAP7 as a hard macro for 1.06 GHz (943 ps).
It takes corrected 32 x 32 subgrids and pass descriptors on a 128-bit
valid/ready link and returns full-polarization visibilities on another.
Sixteen identical tiles, hardened once, form the phase and phasor of each
pixel and channel and accumulate 32 complex products per cycle. The top
holds seven SRAMs, the pass sequencer, the broadcast spine, result
collection, both links and a register port on its own clock. Release
1.1 adds a counter of the cycles in which the consumer holds the output
link (`OUTPUT_STALLS`), made as an ECO on the routed top of release 1.0.

![Routed top level](runs/dgr_top/routed.png)

The picture is the routed top with its sixteen tiles (run
`runs/dgr_top/balanced_columns.rst`).

Both levels of release 1.0 and the ECO of release 1.1 pass the whole
sign-off run (SIGNOFF PASS), and the project's own checks pass on both top
databases: the top's floorplan, flat timing, clock insertion and
skew, channel widths, SLVT share, the near-square outline, the drop at
the SRAMs, scan shift through every chain and the four-state reset check.
Nothing is listed in `signoff/pending`. The RTL is frozen (see the
specification, section RTL freeze).

## Targets and results

Figures are from the `make signoff` run of commit dd92221
(`runs/release_1_0.rst`), which gave the same figures as the runs of
commit 5a3b97e recorded in `runs/dgr_top/balanced_columns.rst`.

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| Compute clock, setup at SS 0.63 V 100 C, 5% OCV | 943 ps | tile +38.3 ps, top +38.4 ps (sign-off, tiles by their Liberty); flat +14.5 ps | `runs/dgr_top/balanced_columns.rst` |
| Hold, slow and fast | no negative slack | tile +8.5 ps, top +9.3 ps (sign-off); flat +9.0 ps | same |
| Throughput | at most 128 cycles per visibility | 128.0 (bench workload, CHANNELS 6) | top bench, run `test=workload`, sign-off `bench` |
| Insertion delay, clk pin to any flop | 595 ps | 308.8 ps slow, 204.8 ps fast | `make top-insertion` |
| Skew in the compute domain | 100 ps | 48.2 ps slow, 39.3 ps fast | same |
| Clock slew at the typical corner | at most 60 ps | tile 31.9 ps, top 27.3 ps | sign-off runs of each level |
| SLVT share | at most 32% | tile 8.9%, top 2.3% | `make top-check` |
| Tile starting utilization | 58% | 57.99% | `make tile-check` |
| Plain channels between tiles | at most 12 um | 11.976 um (A, C), 4.392 um (B), 6.588 um (columns) | `make top-check` |
| Static IR drop | 1% tile, 2% top | tile 0.31%, top 1.33% (at the w-term table) | sign-off runs of each level, `make top-ir-columns` |
| Power, workload at the typical corner | | 155.5 mW | sign-off run of the top |
| Block outline | near-square (long side at most 1.1 times the short) | 310.77 x 304.83 um, aspect 1.019 | `make top-outline` |
| Die area | at most 105,000 um2 block, 3,800 um2 tile | 94,732 um2, 3,721.9 um2 | sign-off goals |
| Size | tile about 11,400 cells, top about 11,000 (planned size corrected at the first synthesis) | tile 11,480 and top 10,863 synthesized; 222,618 placed in the block | `doc/integration.rst` |
| Sign-off | SIGNOFF PASS at both levels | tile PASS, top PASS | `runs/signoff.csv` |

## Release 1.1

Release 1.1 adds the read-only register `OUTPUT_STALLS` at `0x008` (see
`doc/interface.rst`), which counts the `clk` edges at which `out_valid`
is high and `out_ready` low. The RTL, bench and four-state check changes
stand as patches in `eco/`, which make applies to a copy of the release
sources in `build/dgr_top_eco1/src`, so release 1.0 still builds from the
unchanged sources. The ECO (`make eco1-final`) runs on release 1.0's
routed top: the fan-in cones of the 16 new and 17 changed registers come
from the patched synthesis, 99 old cells are removed, the new cells are
placed in the spine with every other cell locked, the new flops join scan
chain 8 and an existing leaf of the clock tree, and only the touched nets
are routed again. Its sign-off configuration `signoff/dgr_top_eco1.toml`
includes the same locked limits, holds the layout to release 1.0's with a
`[frozen]` table and bounds the ECO's cell and net counts. The plan is in
the specification (section Release 1.1), the run in
`runs/dgr_top/eco1.rst` and the release in `runs/release_1_1.rst`. What
changes for chip integration is in `doc/integration.rst` (section
Release 1.1): the LEF is the same, the Liberty has the same pins and arcs
with a few port timings later, and chain 8 is 16 flops longer. The
ECO's cells in the spine are pictured in `runs/dgr_top/eco1_spine.png`.

Figures of release 1.1 are from the `make signoff` run of commit
b92f352 (`runs/release_1_1.rst`). Every target of release 1.0 still holds,
and the ECO's own bounds are met. Nothing is open.

| Target | Specification or bound | Release 1.1 | Run |
| --- | --- | --- | --- |
| Setup at SS, sign-off | no negative slack | +33.0 ps (release 1.0 +38.4 ps); flat +0.8 ps | `runs/dgr_top/eco1.rst` |
| Hold, slow and fast | no negative slack | +9.3 ps; flat +9.0 ps | same |
| Throughput | at most 128 cycles per visibility | 128.0 | sign-off `bench` of the patched copy |
| Insertion delay and skew | 595 ps, 100 ps | 309.2 / 48.2 ps slow, 205.2 / 39.3 ps fast | `make eco1-insertion` |
| Clock slew at the typical corner | at most 60 ps | 43.3 ps | sign-off |
| Static IR drop | 2% | 1.33% | sign-off, `make eco1-ir-columns` |
| Frozen against release 1.0 | ports, pins, order, outline, places, clock tree, V7 to M9 | 0 changes beyond the 99 removed cells and 16 new sinks listed | sign-off `frozen` |
| Cells added, removed, moved, resized | at most 308, 110, 0, 0 | 289, 99, 0, 0 | sign-off `goals` |
| Nets rerouted | at most 800 | 697 | same |
| Equivalence with the patched synthesis | proved | proved | sign-off `equiv` |
| Mutants and coverage of the patched RTL | sign-off bars | 30 of 30, 18 of 20 control; lines 99.9%, branches 99.4% | sign-off run of `signoff/dgr_top_eco1.toml` |
| Hand-off LEF | equal to release 1.0's | equal | `make eco1-views-check` |
| Sign-off | SIGNOFF PASS | tile, top and ECO PASS | `runs/signoff.csv` |

## Release 1.0

Release 1.0 is the design at commit dd92221, built from a clean checkout
and signed off by one `make signoff` run and by the sign-off command's
release run on both levels (`runs/release_1_0.rst`, with the checksums
of the views). Every target above is met and nothing is open. The hand-off
views are built by `make views` and read back by `make views-check`. What
chip integration receives and must provide is in `doc/integration.rst`.

## Repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification (plan, floorplan, clocking), interface specification, design review table |
| `rtl/` | SystemVerilog, one module per file; `dgr_pkg.sv` sets `CHANNELS` |
| `model/` | bit-exact Python reference model and its tests |
| `tb/`, `tests/cases/` | testbenches of the top and the tile, generated test inputs |
| `designs/` | design descriptions read by sign-off and the flow |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | floorplan, pins, power grid, scan and placement scripts for each level |
| `scripts/` | the project's own checks (floorplan and scan targets, SLVT share) |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `runs/` | records of the runs that decided something, with pictures |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |

## Building and testing

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD,
Verilator, Python 3 with pytest, and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`. Build output goes to
`build/`.

| Command | What it does |
| --- | --- |
| `make test` | model tests, both benches on the RTL, the top bench at CHANNELS 2, 4 and 6 |
| `make check` | what CI runs: `make test`, sign-off's lock, design, bench, mutant and coverage checks of both levels, the lock, design and bench checks of release 1.1's patched copy, the lock and design checks of both levels of release 1.2, the tile through placement with its floorplan, scan and SLVT checks, equivalence of the placed tile to the RTL, early sign-off of both levels of releases 1.0 and 1.2, and the top's floorplan check |
| `make tile-final`, `make top-final` | each level to GDS |
| `make views` | the hand-off views of both levels in `build/views/LEVEL`: GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF and the constraints of both modes, with SHA256SUMS |
| `make views-check` | reads the views back: each level's LEF and Liberty placed as a macro, its netlist, SPEF and constraints timed at both corners |
| `make top-insertion`, `make top-accfile` | clock arrival by tile instance, and the accumulator-file slacks of every instance, in the routed block at both corners |
| `make signoff` | both levels from an empty build folder to GDS and views, then the ECO of release 1.1 and its views, the whole sign-off of the tile, the top and the ECO, and the project's own checks: the top's floorplan, flat timing, insertion delay and skew, channels, SLVT share, outline, drop at the SRAMs, accumulator-file slacks, read-back of the views, scan shift through the routed netlists and the four-state reset check, each on both top databases where it applies |
| `make eco1-final`, `make eco1-views` | the ECO of release 1.1 on the routed top, and its hand-off views in `build/dgr_top_eco1/views` |
| `make eco1-views-check` | reads release 1.1's views back and compares them with release 1.0's: the LEF must be equal, and the Liberty changes are listed by corner |
| `make eco1-flat-timing`, `make eco1-insertion`, `make eco1-scan-shift`, `make eco1-xcheck`, `make eco1-floorplan-check`, `make eco1-ir-columns` | the project's own checks on the ECO's database and patched sources |
| `make top-congestion-map`, `make top-crossings` | the M6 load per global-route cell as a picture, and the nets crossing each SRAM and channel |
| `make scan-shift-tile`, `make xcheck` | the project's scan shift and four-state reset checks |

CI runs `.ci/run`, which installs what it needs and runs the two steps of
`make check`. Each step makes two lists of targets side by side within the
machine's 15 cores, and each target writes its own log in `build/ci`. A
target that fails does not stop the others, and the step ends with the last
lines of its log. For release 1.1's patched copy CI runs only the lock,
design and bench checks. The mutant and coverage checks of the patched RTL
would add about 12 minutes, so they run in `make signoff`, within the whole
sign-off run of `signoff/dgr_top_eco1.toml`. `make signoff` runs outside CI,
takes 127 minutes on 8 threads (`runs/release_1_1.rst`), and prints the
steps that failed.

CI took 16.3 minutes for this change, on a machine shared with a whole
sign-off run of release 1.2's top (22.6 minutes for commit b92f352 and 25.2
minutes for commit 4d9874b, each on a machine shared with a sign-off run and
with the steps one after the other). The top's mutant check sets the time.
Most of the flow checks' time goes to the four early sign-off runs and the
top's floorplan.

| Step | Targets, in order | Threads | Minutes |
| --- | --- | --- | --- |
| `function-top-and-flow` (12.1) | `function-top`, of which 4.1 in the bench and 7.7 in the mutants | 7 | 12.0 |
| | `make test`, the flow checks of release 1.0, then those of release 1.2 | 8 | 7.7 |
| `function-tile-eco1-g1120` (4.2) | `function-tile`, then the lock and design checks of release 1.2's tile and top | 8 | 4.0 |
| | `function-eco1-ci`, the lock, design and bench checks of release 1.1's patched copy | 7 | 4.1 |
