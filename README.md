# Conger-DGR

Conger-DGR is the image-domain degridder engine of a radio-telescope
imaging accelerator, built in ASAP7 as a hard macro for 1.06 GHz (943 ps).
It takes corrected 32 x 32 subgrids and pass descriptors on a 128-bit
valid/ready link and returns full-polarization visibilities on another.
Sixteen identical tiles, hardened once, form the phase and phasor of each
pixel and channel and accumulate 32 complex products per cycle. The top
holds seven SRAMs, the pass sequencer, the broadcast spine, result
collection, both links and a register port on its own clock.

![Placed top level](runs/dgr_top/placed.png)

The picture is the top after placement, with a stand-in tile abstract of
the planned size (run `runs/dgr_top/floorplan.rst`).

The design is **not signed off**. It has been taken through placement at
both levels. Routing, the clock trees, sign-off runs and the hand-off views
are open, and every known miss is listed in `signoff/pending`.

## Targets and results

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| Compute clock at SS, 0.63 V, 100 C, 5% OCV | 943 ps | tile placed: WNS +12.2 ps; top placed (stand-in tile): WNS -13.7 ps | `runs/dgr_tile/placement.rst`, `runs/dgr_top/floorplan.rst` |
| Throughput | at most 128 cycles per visibility | 105.2 (bench workload, CHANNELS 6) | top bench, run `test=workload` |
| Tile size | about 27,000 cells | 11,376 cells at CHANNELS 6 (synthesis) | `runs/dgr_tile/synthesis.rst` |
| Tile starting utilization | 58% | 57.97% | `runs/dgr_tile/placement.rst` |
| SLVT share | at most 32% | tile 5.9% (placed) | `runs/dgr_tile/placement.rst` |
| Plain channels between tiles | at most 12 um | 11.976 um (A, C), 8.184 um (between rows 1 and 2) | `runs/dgr_top/floorplan.rst` |
| Block outline | near-square | not met with the real tile size (about 1.4:1) | see the specification, section Floorplan |
| Insertion delay, skew | 595 ps, 100 ps | not measured yet | |
| Static IR drop | 1% tile, 2% top | not measured yet | |
| Sign-off | SIGNOFF PASS at both levels | not run yet | |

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
| `make check` | what CI runs: `make test`, sign-off's lock, design, bench and mutant checks of both levels, the tile through placement with its floorplan, scan and SLVT checks, equivalence of the placed tile to the RTL, and early sign-off of both levels |
| `make tile-detail-place`, `make top-place` | each level through detailed placement |

CI runs `.ci/run`, which installs what it needs and runs each step of
`make check`.
