# Conger-DGR

Conger-DGR is the image-domain degridder engine of a radio-telescope
imaging accelerator, hardened in ASAP7 as a macro with `clk` at 893 ps
(1.1198 GHz). It takes corrected 32 x 32 subgrids and pass descriptors on a 128-bit
valid/ready link and returns full-polarization visibilities on another.
Sixteen instances of one hardened tile form the phase and phasor of each
pixel and channel and accumulate 32 complex products per cycle. The top
holds seven SRAMs, the pass sequencer, the broadcast spine, result
collection, both links and a register port on its own clock. The current
release, 1.5, keeps each pass command's output shift from its transfer on
the input link, also while the command waits in the skid buffer, and
reads metal revision 2. It is made in metal alone on release 1.4's routed
top by rewiring spare cells. Release 1.4 was release 1.3 (release 1.2's
function at 893 ps, laid out again with spare gates and flops as the base
for metal-only fixes) with two new `STATUS` fields made the same way. It
keeps release 1.0's outline, pins and LEF, so chip integration can drop
it in for any earlier release.

![Spine strip of release 1.5, used spares marked](runs/dgr_top_eco3/strip.png)

The picture is the spine strip from y = 60 to 300 um after the change,
with the spare cells of releases 1.4 and 1.5 that lie there in red
(groups 05 to 16; run `runs/dgr_top_eco3/closure.rst`).

Releases 1.0 to 1.3 passed the whole sign-off run (SIGNOFF PASS) at
every level in one `make signoff`, and a `make signoff` from a clean
clone of release 1.4 rebuilt every release's routed DEF as recorded and
passed all eight configurations (`runs/release_1_4.rst`). Release 1.5's
configuration `dgr_top_eco3` passed its whole sign-off run in the
development build at commit b92a6fb, which also rebuilt release
1.3's and release 1.4's routed DEFs as recorded. No `make signoff` from a
clean clone has run release 1.5 yet, and no release run (`--release`) of
`dgr_top_eco3` was made. Nothing is listed in `signoff/pending`. The RTL
is frozen; release changes stand as patches in `eco/` (see the
specification, section RTL freeze).

## Targets and results

Figures are from the development build of release 1.5
(`runs/release_1_5.rst`, commit b92a6fb), against the grade's
limits, with the change of the specification, section Release 1.5.

| Target | Specification | Release 1.5 | Run |
| --- | --- | --- | --- |
| Compute clock, setup at SS, sign-off | 893 ps | top +61.4 ps (tile +30.6 ps, release 1.3's) | sign-off |
| Setup, flat | no negative slack | +24.3 ps at the slow corner | `make eco3-flat-timing` |
| Hold, slow and fast | no negative slack | top +8.3 ps; flat +23.4 ps slow, +8.3 ps fast | sign-off, `make eco3-flat-timing` |
| Throughput | at most 128 cycles per visibility | 128.0 | sign-off `bench` |
| Insertion delay and skew | 595 ps, 100 ps | 309.7 / 60.0 ps slow, 208.4 / 49.6 ps fast | `make eco3-insertion` |
| Accumulator-file ports, every tile | no negative slack | +205.2 ps setup, +35.4 ps hold | `make eco3-accfile` |
| SLVT share | at most 32% | top 5.71%, tile 9.39% | `make eco3-top-check` |
| Metal only | no cell added, removed, resized or moved | none; 81 nets rewired, the list's 71 and 10 named neighbours | sign-off `frozen`, `goals`, `make eco3-wires` |
| Masks | V7 and above and the base layers unchanged | M1 to M7 and V1 to V6 differ | `make eco3-mask-list` |
| Spares | used as listed, the rest free | 45 used by releases 1.4 and 1.5, 249 free | `make spare-check-eco3` |
| Channels | at most 12 um | 11.976 um | `make eco3-top-check` |
| Static IR drop | 2% top | 1.38% at the SRAMs | sign-off, `make eco3-ir-columns` |
| Power, workload at the typical corner | | 165.8 mW | sign-off |
| Outline, die area | release 1.0's | 310.77 x 304.83 um, 94,732 um2 | `make eco3-top-outline` |
| Hand-off LEF | equal to release 1.0's | equal (checksum) | `make eco3-views-check` |
| Sign-off | SIGNOFF PASS | PASS (development build) | `runs/signoff.csv` |

## Earlier releases

Each record holds the release's targets against results, its views and
what was not covered. `make signoff` rebuilds both from unchanged sources.

| Release | Commit | Verdict | Record |
| --- | --- | --- | --- |
| 1.0, 1.06 GHz (943 ps) | dd92221 | SIGNOFF PASS of tile and top, release runs passed | [runs/release_1_0.rst](runs/release_1_0.rst) |
| 1.1, `OUTPUT_STALLS` counter, an ECO on 1.0's routed top | b92f352 | SIGNOFF PASS of tile, top and ECO, release run passed on its repeat | [runs/release_1_1.rst](runs/release_1_1.rst) |
| 1.2, 1.12 GHz grade (893 ps) of 1.1 | 5fcbef3 | SIGNOFF PASS of both levels, release runs passed | [runs/release_1_2.rst](runs/release_1_2.rst) |
| 1.3, spare-cell base of 1.2 | 29198e7 | SIGNOFF PASS of all seven configurations in one `make signoff`, release runs passed | [runs/release_1_3.rst](runs/release_1_3.rst) |
| 1.4, two `STATUS` fields in metal on 1.3's routed top | 3b6d079 | SIGNOFF PASS of all eight configurations in a clean `make signoff`, release run passed | [runs/release_1_4.rst](runs/release_1_4.rst) |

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
| `make eco2-final`, `make eco2-views` | the metal-only ECO of release 1.4 on release 1.3's routed top, and its views in `build/views_eco2` |
| `make eco3-plan` | release 1.5's connection list from release 1.4's routed netlist and DEF (committed) |
| `make eco3-final`, `make eco3-views` | the metal-only ECO of release 1.5 on release 1.4's routed top, and its views in `build/views_eco3` |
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
- release 1.4: `make eco2-wires`, `make mask-list`, `make mask-list-fail`,
  `make eco2-terms`, `make spare-check-eco2`, `make spare-check-eco2-fail`,
  `make eco2-paths`, `make eco2-block-slack`, `make eco2-flat-timing`,
  `make eco2-insertion`, `make eco2-accfile`, `make eco2-top-check`,
  `make eco2-scan-shift`, `make eco2-bench-netlist`, `make eco2-xcheck`,
  `make signoff-eco2-xcheck-netlist`, `make status-flag-edge`,
  `make model-test-eco2`
- release 1.5: `make eco3-wires`, `make eco3-mask-list`, `make spare-check-eco3`,
  `make spare-check-eco3-fail`, `make eco3-paths`, `make eco3-block-slack`,
  `make eco3-flat-timing`, `make eco3-insertion`, `make eco3-accfile`,
  `make eco3-floorplan-check`, `make eco3-top-check`, `make eco3-top-outline`,
  `make eco3-ir-columns`, `make eco3-scan-shift`, `make eco3-bench-netlist`,
  `make eco3-xcheck`, `make signoff-eco3-xcheck-netlist`,
  `make eco3-status-flag-edge`, `make eco3-views-check`
- register block: `make counter-read`, `make eco2-counter-read`, `make eco3-counter-read`

## Testing

| Command | What it does |
| --- | --- |
| `make test` | model tests, both benches on the RTL, the top bench at CHANNELS 2, 4 and 6 |
| `make check` | what CI runs: `make test`, sign-off's lock, design, bench, mutant and coverage checks of both levels, the lock, design and bench checks of release 1.1's patched copy, the lock and design checks of both levels of releases 1.2 and 1.3, the lock, design and bench checks of release 1.5's patched copy, the four-state, counter-read and flag-edge checks of releases 1.4 and 1.5, the model tests of the three patched copies, the tiles of releases 1.0, 1.2 and 1.3 through placement with their floorplan, scan and SLVT checks and the spare check, equivalence of each placed tile to the RTL, early sign-off of both levels of releases 1.0, 1.2 and 1.3, the timing of the planned spare fixes, and the top's floorplan check |

CI runs `.ci/run`, which installs what it needs and runs the one step of
`make check`, `function-and-flow`, with a log per target in `build/ci`.
The step runs four lanes side by side: the top's function checks; release
1.5's model tests and patched bench, then the lock and design checks of
releases 1.2 and 1.3; the tile's function checks, release 1.1's model
tests and patched bench and release 1.4's model tests; and the flow's
checks (`flow-checks`, whose per-target lines are in
`build/ci/flow-checks.log`). The flow's checks synthesize release 1.0's
and the grade's tile first, since all of them read those netlists, then
run three lanes: release 1.0's tile and top with every simulator run, the
grade's tile and tops, and the spare tile. For the patched copies of
releases 1.1 and 1.5 CI runs only the lock, design and bench checks;
their mutant and coverage checks, and release 1.4's patched bench, run in
`make signoff`, within the whole sign-off runs of their configurations.
`make signoff` runs outside CI and prints the steps that failed. It took
234 minutes on 8 threads for seven configurations (`runs/release_1_3.rst`);
with release 1.4's eight it took about 10 hours on this machine, in
three parts, most of it in the sign-off DRC of the five tops. A run that was stopped part
way goes on in the same clone and build folder with
`make signoff SIGNOFF_STEPS="..."`, listing the steps still to make
(without `signoff-build`, which empties the build folder).

CI passed (1 passed, 0 failed) on commit 8f0024a in 37.9 minutes
(2,271 s), on a machine shared with the sign-off run of `dgr_top_eco3`
(`-j 8`): release 1.5's patched bench took 2,086 s, most of it one
compile of its 22 MB bench model on one core, the top's function checks
1,291 s, the tile's function checks 597 s, release 1.1's patched bench
558 s and the flow's checks 1,164 s. Alone on the machine, on commit
7fbb488, it passed in 43.3 minutes (2,600 s), release 1.5's patched
bench again setting the time. Both are over the 20 minutes that CI aims
at.

## Repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface specification, design review table |
| `rtl/`, `model/`, `tb/`, `tests/cases/` | SystemVerilog (`dgr_pkg.sv` sets `CHANNELS`), reference model, benches, test inputs |
| `designs/`, `constraints/`, `flow/`, `scripts/` | design descriptions, SDC by level and mode, layout scripts, own checks |
| `signoff/`, `eco/` | sign-off configurations and limits, the patches of releases 1.1, 1.4 and 1.5 (RTL, bench, model, four-state and flag-edge benches) |
| `runs/` | run records |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
