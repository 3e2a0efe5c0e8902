{
  "top": "dgr_top",
  "files": [
    "rtl/dgr_pkg.sv",
    "rtl/dgr_clock_gate.sv",
    "rtl/dgr_sync.sv",
    "rtl/dgr_reset_sync.sv",
    "rtl/dgr_sram_256x128.sv",
    "rtl/dgr_sram_256x64.sv",
    "rtl/dgr_tile_phasor_table.sv",
    "rtl/dgr_tile_phasor.sv",
    "rtl/dgr_tile_phase.sv",
    "rtl/dgr_tile_cmul.sv",
    "rtl/dgr_tile_accfile.sv",
    "rtl/dgr_tile_drain.sv",
    "rtl/dgr_tile.sv",
    "rtl/dgr_link_in.sv",
    "rtl/dgr_sequencer.sv",
    "rtl/dgr_broadcast.sv",
    "rtl/dgr_collect.sv",
    "rtl/dgr_link_out.sv",
    "rtl/dgr_regs_port.sv",
    "rtl/dgr_regs_core.sv",
    "rtl/dgr_regs.sv",
    "rtl/dgr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "cfg_clk", "period_ns": 5, "target_ns": 5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dgr_top_tb",
    "files": ["tb/dgr_tb_pkg.sv", "tb/dgr_top_tb.sv"],
    "inc": [],
    "data": [
      "tests/cases/phasor_table.hex",
      "tests/cases/workload_stream.hex",
      "tests/cases/workload_wterm.hex",
      "tests/cases/workload_c2_expected.hex",
      "tests/cases/workload_c4_expected.hex",
      "tests/cases/workload_c6_expected.hex"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=2",
      "+test=back_to_back +seed=3",
      "+test=backpressure +seed=4",
      "+test=pauses +seed=5",
      "+test=compute_reset +seed=6",
      "+test=config_reset +seed=7",
      "+test=registers +seed=8",
      "+test=errors +seed=9",
      "+test=link_rate +seed=10",
      "+test=scan_mode +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dgr_model.py",
  "macros": ["dgr_tile", "fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/dgr_top/config.mk", "sdc": ["constraints/dgr_top_flow.sdc"]},
  "goal": {"figure": "bench_cycles_per_visibility", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
