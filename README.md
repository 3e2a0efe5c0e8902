# Conger-DGR

Conger-DGR is the image-domain degridder engine of a radio-telescope
imaging accelerator, hardened in ASAP7 as a macro with `clk` at 893 ps
(1.1198 GHz). It takes corrected 32 x 32 subgrids and pass descriptors on a 128-bit
valid/ready link and returns full-polarization visibilities on another.
Sixteen instances of one hardened tile form the phase and phasor of each
pixel and channel and accumulate 32 complex products per cycle. The top
holds seven SRAMs, the pass sequencer, the broadcast spine, result
collection, both links and a register port on its own clock. The current
release, 1.2, is release 1.1's function (with the `OUTPUT_STALLS` counter)
laid out again at 893 ps on release 1.0's outline and pins, so chip
integration can drop it in for either earlier release.

![Routed top level of release 1.2](runs/dgr_top_g1120/routed.png)

The picture is the routed top of release 1.2 with its sixteen tiles (run
`runs/dgr_top_g1120/closure.rst`).

Releases 1.0, 1.1 and 1.2 pass the whole sign-off run (SIGNOFF PASS) at
every level, and the project's own checks pass on every top database.
Nothing is listed in `signoff/pending`. The RTL is frozen (see the specification,
section RTL freeze).

## Targets and results

Figures are from the `make signoff` run of commit 5fcbef3
(`runs/release_1_2.rst`), which gave the same databases and figures as the
development runs of commit 9c33b13 recorded in
`runs/dgr_tile_g1120/closure.rst` and `runs/dgr_top_g1120/closure.rst`.
Both levels are laid out as `dgr_tile_g1120` and `dgr_top_g1120` with
their own limits (the locked limits with `clk`'s functional period alone
changed, checked by `make g1120-limits`) and constraints
(`constraints/g1120`). No RTL change was needed. Nothing is open.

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

## Earlier releases

Each record holds the release's targets against results, its views and
what was not covered. `make signoff` rebuilds both from unchanged sources.

| Release | Commit | Verdict | Record |
| --- | --- | --- | --- |
| 1.0, 1.06 GHz (943 ps) | dd92221 | SIGNOFF PASS of tile and top, release runs passed | [runs/release_1_0.rst](runs/release_1_0.rst) |
| 1.1, `OUTPUT_STALLS` counter, an ECO on 1.0's routed top | b92f352 | SIGNOFF PASS of tile, top and ECO, release run passed on its repeat | [runs/release_1_1.rst](runs/release_1_1.rst) |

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
| `make views`, `make g1120-views` | hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/views` and `build/views_g1120` |
| `make views-check`, `make eco1-views-check`, `make g1120-views-check` | read the views back; the LEF of later releases must equal release 1.0's |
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
- register block: `make counter-read`

## Testing

| Command | What it does |
| --- | --- |
| `make test` | model tests, both benches on the RTL, the top bench at CHANNELS 2, 4 and 6 |
| `make check` | what CI runs: `make test`, sign-off's lock, design, bench, mutant and coverage checks of both levels, the lock, design and bench checks of release 1.1's patched copy, the lock and design checks of both levels of release 1.2, the tile through placement with its floorplan, scan and SLVT checks, equivalence of the placed tile to the RTL, early sign-off of both levels of releases 1.0 and 1.2, and the top's floorplan check |

CI runs `.ci/run`, which installs what it needs and runs the two steps of
`make check` with a log per target in `build/ci`. For release 1.1's
patched copy CI runs only the lock, design and bench checks. The mutant and coverage checks of the
patched RTL would add about 12 minutes, so they run in `make signoff`,
within the whole sign-off run of `signoff/dgr_top_eco1.toml`.
`make signoff` runs outside CI, takes 158 minutes on 8 threads
(`runs/release_1_2.rst`), and prints the steps that failed.

CI took 15.1 minutes for commit af8d4ca, on a machine shared with a whole
sign-off run of the top. Its steps and their times are in
`runs/release_1_2.rst` (section CI), and the earlier CI times in
`runs/release_1_1.rst`.

## Repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface specification, design review table |
| `rtl/`, `model/`, `tb/`, `tests/cases/` | SystemVerilog (`dgr_pkg.sv` sets `CHANNELS`), reference model, benches, test inputs |
| `designs/`, `constraints/`, `flow/`, `scripts/` | design descriptions, SDC by level and mode, layout scripts, own checks |
| `signoff/`, `eco/` | sign-off configurations and limits, release 1.1's patches |
| `runs/` | run records |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
