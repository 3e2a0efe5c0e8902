# Conger-DGR

Conger-DGR is the image-domain degridder engine of a radio-telescope
imaging accelerator, built in ASAP7 as a hard macro for 1.06 GHz (943 ps).
It takes corrected 32 x 32 subgrids and pass descriptors on a 128-bit
valid/ready link and returns full-polarization visibilities on another.
Sixteen identical tiles, hardened once, form the phase and phasor of each
pixel and channel and accumulate 32 complex products per cycle. The top
holds seven SRAMs, the pass sequencer, the broadcast spine, result
collection, both links and a register port on its own clock.

![Routed top level](runs/dgr_top/routed.png)

The picture is the routed top with its sixteen tiles (run
`runs/dgr_top/signoff.rst`).

Both levels pass the whole sign-off run (SIGNOFF PASS), and flat timing,
the clock insertion and skew, scan shift and the four-state reset check
pass. The design is **not signed off** as a whole, because one target is
missed: the block is 268.866 x 375.3 um (aspect 1.40), not near-square.
The tile came out at 42% of its planned size, and padding it is not
allowed. The miss is listed in `signoff/pending`. The RTL is frozen (see
the specification, section RTL freeze).

## Targets and results

Figures are from the runs of commit 46fa63a (`runs/dgr_top/signoff.rst`)
unless the table names another run.

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| Compute clock, setup at SS 0.63 V 100 C, 5% OCV | 943 ps | tile +39.6 ps, top +118.3 ps (sign-off, tiles by their Liberty); flat +34.6 ps | `runs/dgr_tile/routing.rst`, `runs/dgr_top/signoff.rst` |
| Hold, slow and fast | no negative slack | tile +8.3 ps, top +10.8 ps (sign-off); flat +8.0 ps | same |
| Throughput | at most 128 cycles per visibility | 128.0 (bench workload, CHANNELS 6) | top bench, run `test=workload` |
| Insertion delay, clk pin to any flop | 595 ps | 336.2 ps slow, 221.3 ps fast | `runs/dgr_top/signoff.rst` |
| Skew in the compute domain | 100 ps | 73.7 ps slow, 49.4 ps fast | same |
| Clock slew at the typical corner | at most 60 ps | tile 31.6 ps, top 27.3 ps | sign-off runs of each level |
| SLVT share | at most 32% | tile 10.1%, top 6.8% | `runs/dgr_top/signoff.rst` |
| Tile starting utilization | 58% | 57.98% | `runs/dgr_tile/outline.rst` |
| Plain channels between tiles | at most 12 um | 11.94 um (A, C), 6.6 um, 6.588 um | `runs/dgr_top/signoff.rst` |
| Static IR drop | 1% tile, 2% top | tile 0.23%, top 0.87% VDD, 0.78% VSS | sign-off runs of each level |
| Power, workload at the typical corner | | 155.9 mW | `runs/dgr_top/signoff.rst` |
| Tile size | about 27,000 cells | 11,376 cells at CHANNELS 6 | `runs/dgr_tile/synthesis.rst` |
| Block outline | near-square (long side at most 1.1 times the short) | 268.866 x 375.3 um, aspect 1.40 (not met) | specification, section Floorplan |
| Sign-off | SIGNOFF PASS at both levels | tile PASS, top PASS | `runs/signoff.csv` |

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
| `make check` | what CI runs: `make test`, sign-off's lock, design, bench, mutant and coverage checks of both levels, the tile through placement with its floorplan, scan and SLVT checks, equivalence of the placed tile to the RTL, and early sign-off of both levels |
| `make tile-final`, `make top-final` | each level to GDS |
| `make views` | the hand-off views in `build/views`: GDS, LEF, Liberty at three corners, netlist, SPEF and the constraints of both modes |
| `make signoff` | both levels from an empty build folder to GDS and views, the whole sign-off of the tile and then the top, and the project's own checks: flat timing, insertion delay and skew, channels, SLVT share, outline, scan shift through the routed netlists and the four-state reset check |
| `make scan-shift-tile`, `make xcheck` | the project's scan shift and four-state reset checks |

CI runs `.ci/run`, which installs what it needs and runs each step of
`make check`. `make signoff` runs outside CI, takes about an hour (65 minutes on 8 threads, run `runs/dgr_top/signoff.rst`), and
prints the steps that failed; until the outline item is closed it ends
with that failure.
