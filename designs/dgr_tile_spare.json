{
  "top": "dgr_tile",
  "files": [
    "rtl/dgr_pkg.sv",
    "rtl/dgr_clock_gate.sv",
    "rtl/dgr_tile_phasor_table.sv",
    "rtl/dgr_tile_phasor.sv",
    "rtl/dgr_tile_phase.sv",
    "rtl/dgr_tile_cmul.sv",
    "rtl/dgr_tile_accfile.sv",
    "rtl/dgr_tile_drain.sv",
    "rtl/dgr_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.893, "target_ns": 0.893}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "dgr_tile_tb",
    "files": ["tb/dgr_tb_pkg.sv", "tb/dgr_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases/phasor_table.hex"],
    "seconds": 1,
    "plusargs": [
      "+test=back_to_back",
      "+test=delayed_drain",
      "+test=spacing +seed=3",
      "+test=reset",
      "+test=restart +seed=4",
      "+test=saturation +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dgr_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/dgr_tile_spare/config.mk", "sdc": ["constraints/g1120/dgr_tile_common.sdc"]},
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
