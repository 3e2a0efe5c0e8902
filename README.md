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
Release 1.2 is a speed grade of release 1.1 at 1.12 GHz (893 ps), laid out
again on release 1.0's outline and pins.

![Routed top level](runs/dgr_top/routed.png)

The picture is the routed top with its sixteen tiles (run
`runs/dgr_top/balanced_columns.rst`).

Both levels of release 1.0, the ECO of release 1.1 and both levels of
release 1.2 pass the whole sign-off run (SIGNOFF PASS), and the project's
own checks pass on every top database: the top's floorplan, flat timing, clock insertion and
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
| Compute clock, setup at SS 0.63 V 100 C, 5% OCV | 943 ps | tile +38.3 ps, top +38.4 ps (sign-off, tiles by their Liberty); flat +14.5 ps, +33.1 ps with sign-off's port reference | `runs/dgr_top/balanced_columns.rst`, `runs/dgr_top/flat_reference.rst` |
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

## Release 1.2

Release 1.2 is release 1.1's function closed with `clk` at 893 ps
(1.1198 GHz), a second hard macro that chip integration can drop in for
release 1.0 or 1.1. Both levels are laid out again as `dgr_tile_g1120`
and `dgr_top_g1120`, with their own limits (the locked limits with `clk`'s
functional period alone changed, checked by `make g1120-limits`) and
constraints (`constraints/g1120`). The tile is synthesized at 893 ps from
the release sources and placed in release 1.0's outline, and the top is
synthesized from release 1.1's patched copy against the grade tile's
views. The top's pins are placed from release 1.0's abstract, and one
buffer drives the scan enable of every two tiles. Otherwise the release's
scripts serve unchanged, and no RTL change was needed. The plan and its
results are in the specification (section Release 1.2), the runs in
`runs/dgr_tile_g1120/closure.rst` and `runs/dgr_top_g1120/closure.rst`,
and what changes for chip integration in `doc/integration.rst` (section
Release 1.2).

Figures are from the `make signoff` run of commit 5fcbef3
(`runs/release_1_2.rst`), which gave the same databases and figures as the
development runs of commit 9c33b13 recorded in
`runs/dgr_top_g1120/closure.rst`. Nothing is open.

| Target | Specification | Release 1.2 | Run |
| --- | --- | --- | --- |
| Compute clock, setup at SS, sign-off | 893 ps | tile +36.1 ps, top +88.0 ps | sign-off of both levels |
| Setup, flat | no negative slack | +30.3 ps (inside a tile), port reference equal to sign-off's | `make g1120-flat-timing` |
| Hold, slow and fast | no negative slack | tile +8.4 ps, top +7.7 ps; flat +8.0 ps | sign-off, `make g1120-flat-timing` |
| Throughput | at most 128 cycles per visibility | 128.0 | sign-off `bench` |
| Insertion delay and skew | 595 ps, 100 ps | 306.7 / 53.6 ps slow, 203.8 / 45.0 ps fast | `make g1120-insertion` |
| Accumulator-file ports, every tile | no negative slack | +199.2 ps setup, +38.9 ps hold | `make g1120-accfile` |
| Clock slew at the typical corner | at most 60 ps | tile 31.7 ps, top 29.6 ps | sign-off |
| SLVT share | at most 32% | tile 7.72%, top 5.22% | `make g1120-top-check` |
| Tile starting utilization | 58 +- 1% | 58.44% | `make g1120-tile-check` |
| Channels | at most 12 um | 11.976 um | `make g1120-top-check` |
| Static IR drop | 1% tile, 2% top | tile 0.32%, top 1.38% | sign-off, `make g1120-ir-columns` |
| Power, workload at the typical corner | | 165.2 mW (tile 7.13 mW) | sign-off of the top |
| Outline, die area | release 1.0's | 310.77 x 304.83 um, 94,732 um2; tile 3,721.9 um2 | sign-off goals, `make g1120-top-outline` |
| Hand-off LEF of both levels | equal to release 1.0's | equal | `make g1120-views-check` |
| Mutants and coverage | sign-off bars | tile 93.3%, top 30 of 30 and 18 of 20 control; top lines 99.9%, branches 99.4% | sign-off of both levels |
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
| Setup at SS, sign-off | no negative slack | +33.0 ps (release 1.0 +38.4 ps); flat +0.8 ps, +20.3 ps with sign-off's port reference | `runs/dgr_top/eco1.rst`, `runs/dgr_top/flat_reference.rst` |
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
| `make signoff` | both levels from an empty build folder to GDS and views, then the ECO of release 1.1 and both levels of release 1.2 with their views, the whole sign-off of the tile, the top, the ECO and both grade levels, and the project's own checks: the top's floorplan, flat timing, insertion delay and skew, channels, SLVT share, outline, drop at the SRAMs, accumulator-file slacks, read-back of the views, scan shift through the routed netlists, the four-state reset check and the counter reads, each on every top database where it applies |
| `make eco1-final`, `make eco1-views` | the ECO of release 1.1 on the routed top, and its hand-off views in `build/dgr_top_eco1/views` |
| `make eco1-views-check` | reads release 1.1's views back and compares them with release 1.0's: the LEF must be equal, and the Liberty changes are listed by corner |
| `make eco1-flat-timing`, `make eco1-insertion`, `make eco1-scan-shift`, `make eco1-xcheck`, `make eco1-floorplan-check`, `make eco1-ir-columns` | the project's own checks on the ECO's database and patched sources |
| `make top-congestion-map`, `make top-crossings` | the M6 load per global-route cell as a picture, and the nets crossing each SRAM and channel |
| `make scan-shift-tile`, `make xcheck` | the project's scan shift and four-state reset checks |
| `make g1120-tile-final`, `make g1120-top-final` | each level of release 1.2 to GDS, in `build/dgr_tile_g1120` and `build/dgr_top_g1120` |
| `make g1120-views`, `make g1120-views-check` | release 1.2's hand-off views in `build/views_g1120`, read back and compared with release 1.0's (LEF equal, Liberty with the same pins and arcs) |
| `make g1120-flat-timing`, `make g1120-insertion`, `make g1120-accfile`, `make g1120-top-check`, `make g1120-floorplan-check`, `make g1120-ir-columns`, `make g1120-scan-shift-top`, `make g1120-xcheck` | the project's own checks on release 1.2's databases and sources |
| `make g1120-limits` | the difference of each grade's limits from the locked limits, which must be `clk`'s functional period alone |
| `make counter-read` | the register block's counter reads against the sampling edge of the interface specification |

CI runs `.ci/run`, which installs what it needs and runs the two steps of
`make check`. Each step makes two lists of targets side by side within the
machine's 15 cores, and each target writes its own log in `build/ci`. A
target that fails does not stop the others, and the step ends with the last
lines of its log. For release 1.1's patched copy CI runs only the lock,
design and bench checks. The mutant and coverage checks of the patched RTL
would add about 12 minutes, so they run in `make signoff`, within the whole
sign-off run of `signoff/dgr_top_eco1.toml`. `make signoff` runs outside CI,
takes 158 minutes on 8 threads (`runs/release_1_2.rst`), and prints the
steps that failed.

CI took 15.1 minutes for commit af8d4ca, on a machine shared with a whole
sign-off run of the top (22.6 minutes for commit b92f352 and 25.2 minutes
for commit 4d9874b, each on a machine shared with a sign-off run and with
the steps one after the other). The top's mutant check sets the time. Most
of the flow checks' time goes to the four early sign-off runs and the
top's floorplan.

| Step | Targets, in order | Threads | Minutes |
| --- | --- | --- | --- |
| `function-top-and-flow` (11.2) | `function-top`: sign-off's lock, design, bench, mutant and coverage checks of the top | 7 | 11.1 |
| | `make test`, the grade's limits, the counter reads, the grade's four-state reset check, then the flow checks of release 1.0 and those of release 1.2 | 8 | 7.4 |
| `function-tile-eco1-g1120` (3.9) | `function-tile`, then the lock and design checks of release 1.2's tile and top | 8 | 3.8 |
| | `function-eco1-ci`, the lock, design and bench checks of release 1.1's patched copy | 7 | 3.9 |
