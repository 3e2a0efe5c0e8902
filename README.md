# Conger-DGR

Conger-DGR is the image-domain degridder engine of a radio-telescope
imaging accelerator, hardened in ASAP7 as a macro with `clk` at 893 ps
(1.1198 GHz). It takes corrected 32 x 32 subgrids and pass descriptors on a 128-bit
valid/ready link and returns full-polarization visibilities on another.
Sixteen instances of one hardened tile form the phase and phasor of each
pixel and channel and accumulate 32 complex products per cycle. The top
holds seven SRAMs, the pass sequencer, the broadcast spine, result
collection, both links and a register port on its own clock. The current
release, 1.3, is release 1.2 (release 1.1's function with the
`OUTPUT_STALLS` counter, at 893 ps) laid out again with spare gates and
flops in the rows of both levels, as the base for later metal-only fixes,
on release 1.0's outline and pins, so chip integration can drop it in for
any earlier release.

![Routed top level of release 1.3, spares marked](runs/dgr_top_spare/routed.png)

The picture is the routed top of release 1.3 with its sixteen tiles and
the top's spare groups marked in magenta on the spine (run
`runs/dgr_top_spare/closure.rst`).

Releases 1.0 to 1.3 pass the whole sign-off run (SIGNOFF PASS) at
every level, and the project's own checks pass on every top database.
Nothing is listed in `signoff/pending`. The RTL is frozen (see the specification,
section RTL freeze).

## Targets and results

Figures are from the `make signoff` run of commit 29198e7
(`runs/release_1_3.rst`). Both levels are laid out as `dgr_tile_spare`
and `dgr_top_spare` from release 1.2's netlists, limits and constraints,
with the spare groups of the specification, section Release 1.3. No RTL
change was needed.

| Target | Specification | Release 1.3 | Run |
| --- | --- | --- | --- |
| Compute clock, setup at SS, sign-off | 893 ps | tile +30.6 ps, top +75.8 ps | sign-off of both levels |
| Setup, flat | no negative slack | +24.3 ps at the slow corner | `make spare-flat-timing` |
| Hold, slow and fast | no negative slack | tile +8.9 ps, top +8.4 ps; flat +8.3 ps | sign-off, `make spare-flat-timing` |
| Throughput | at most 128 cycles per visibility | 128.0 | sign-off `bench` |
| Insertion delay and skew | 595 ps, 100 ps | 309.3 / 60.1 ps slow, 208.1 / 49.7 ps fast | `make spare-insertion` |
| Accumulator-file ports, every tile | no negative slack | +205.2 ps setup, +35.4 ps hold | `make spare-accfile` |
| Clock slew at the typical corner | at most 60 ps | tile 33.8 ps, top +75.8 psL | sign-off |
| SLVT share | at most 32% | tile +30.6 psLVT, top 5.71% | `make spare-top-check` |
| Tile utilization with the spares | 58 +- 1% | 58.94% (58.44% without) | `make spare-tile-check` |
| Spares | groups by the plan | tile 9 groups, 153 cells; top 16 groups, 294 cells | `make spare-check-tile`, `make spare-check-top` |
| Channels | at most 12 um | 11.976 um | `make spare-top-check` |
| Static IR drop | 1% tile, 2% top | tile 0.34%, top 1.38% (1.29% at the SRAMs) | sign-off, `make spare-ir-columns` |
| Power, workload at the typical corner | | 165.8 mW (tile 7.16 mW) | sign-off |
| Outline, die area | release 1.0's | 310.77 x 304.83 um, 94,732 um2; tile 3,721.9 um2 | sign-off goals, `make spare-top-outline` |
| Hand-off LEF of both levels | equal to release 1.0's | equal | `make spare-views-check` |
| Sign-off | SIGNOFF PASS at both levels | tile PASS, top PASS | `runs/signoff.csv` |

## Earlier releases

Each record holds the release's targets against results, its views and
what was not covered. `make signoff` rebuilds both from unchanged sources.

| Release | Commit | Verdict | Record |
| --- | --- | --- | --- |
| 1.0, 1.06 GHz (943 ps) | dd92221 | SIGNOFF PASS of tile and top, release runs passed | [runs/release_1_0.rst](runs/release_1_0.rst) |
| 1.1, `OUTPUT_STALLS` counter, an ECO on 1.0's routed top | b92f352 | SIGNOFF PASS of tile, top and ECO, release run passed on its repeat | [runs/release_1_1.rst](runs/release_1_1.rst) |
| 1.2, 1.12 GHz grade (893 ps) of 1.1 | 5fcbef3 | SIGNOFF PASS of both levels, release runs passed | [runs/release_1_2.rst](runs/release_1_2.rst) |

## Building

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD,
Verilator, Python 3 with pytest, and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`. Build output goes to
`build/`. What chip integration receives is in `doc/integration.rst`.

| Command | What it does |
| --- | --- |
| `make tile-final`, `make top-final` | each level of release 1.0 to GDS |
| `make eco1-final`, `make eco1-views` | the ECO of release 1.1, and its views in `build/dgr_top_eco1/views` |
| `make g1120-tile-final`, `make g1120-top-final` | each level of release 1.2 to GDS |
| `make spare-tile-final`, `make spare-top-final` | each level of release 1.3, with its spare groups, to GDS |
| `make views`, `make g1120-views`, `make spare-views` | hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/views`, `build/views_g1120` and `build/views_spare` |
| `make views-check`, `make eco1-views-check`, `make g1120-views-check`, `make spare-views-check` | read the views back; the LEF of later releases must equal release 1.0's |
| `make signoff` | every level of every release from an empty build folder to GDS and views, the sign-off command on each, and every own check |

The project's own checks, each on its release's databases or sources:

- release 1.0: `make tile-check`, `make top-check`, `make top-outline`,
  `make top-ir-columns`, `make top-insertion`, `make top-accfile`,
  `make top-congestion-map`, `make top-crossings`, `make scan-shift-tile`,
  `make xcheck`
- release 1.1: `make eco1-flat-timing`, `make eco1-insertion`,
  `make eco1-scan-shift`, `make eco1-xcheck`, `make eco1-floorplan-check`,
  `make eco1-ir-columns`
- release 1.2: `make g1120-flat-timing`, `make g1120-insertion`,
  `make g1120-accfile`, `make g1120-tile-check`, `make g1120-top-check`,
  `make g1120-top-outline`, `make g1120-floorplan-check`,
  `make g1120-ir-columns`, `make g1120-scan-shift-top`, `make g1120-xcheck`,
  `make g1120-limits`
- release 1.3: `make spare-check-tile`, `make spare-check-top`,
  `make spare-check-fail`, `make spare-check-faults`, `make spare-fixes`,
  `make spare-block-slack`, `make spare-flat-timing`, `make spare-insertion`,
  `make spare-accfile`, `make spare-tile-check`, `make spare-top-check`,
  `make spare-top-outline`, `make spare-floorplan-check`,
  `make spare-ir-columns`, `make spare-scan-shift-tile`,
  `make spare-scan-shift-top`, `make spare-xcheck`
- register block: `make counter-read`

## Testing

| Command | What it does |
| --- | --- |
| `make test` | model tests, both benches on the RTL, the top bench at CHANNELS 2, 4 and 6 |
| `make check` | what CI runs: `make test`, sign-off's lock, design, bench, mutant and coverage checks of both levels, the lock, design and bench checks of release 1.1's patched copy, the lock and design checks of both levels of releases 1.2 and 1.3, the model tests of the patched copy, the tiles of releases 1.0, 1.2 and 1.3 through placement with their floorplan, scan and SLVT checks and the spare check, equivalence of each placed tile to the RTL, early sign-off of both levels of releases 1.0, 1.2 and 1.3, the timing of the planned spare fixes, and the top's floorplan check |

CI runs `.ci/run`, which installs what it needs and runs the two steps of
`make check` with a log per target in `build/ci`. For release 1.1's
patched copy CI runs only the lock, design and bench checks. The mutant and coverage checks of the
patched RTL would add about 12 minutes, so they run in `make signoff`,
within the whole sign-off run of `signoff/dgr_top_eco1.toml`.
`make signoff` runs outside CI, takes 234 minutes on 8 threads
(`runs/release_1_3.rst`), and prints the steps that failed.

CI took 18.3 minutes for commit 29198e7, on a machine shared with the
whole sign-off runs of `make signoff`. Its steps and their times are in
`runs/release_1_3.rst` (section CI), and the earlier CI times in the
earlier release records.

## Repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface specification, design review table |
| `rtl/`, `model/`, `tb/`, `tests/cases/` | SystemVerilog (`dgr_pkg.sv` sets `CHANNELS`), reference model, benches, test inputs |
| `designs/`, `constraints/`, `flow/`, `scripts/` | design descriptions, SDC by level and mode, layout scripts, own checks |
| `signoff/`, `eco/` | sign-off configurations and limits, release 1.1's patches (RTL, bench, model, four-state check) |
| `runs/` | run records |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
