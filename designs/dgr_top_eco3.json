{
  "top": "dgr_top",
  "files": [
    "build/dgr_top_eco3/src/rtl/dgr_pkg.sv",
    "build/dgr_top_eco3/src/rtl/dgr_clock_gate.sv",
    "build/dgr_top_eco3/src/rtl/dgr_sync.sv",
    "build/dgr_top_eco3/src/rtl/dgr_reset_sync.sv",
    "build/dgr_top_eco3/src/rtl/dgr_sram_256x128.sv",
    "build/dgr_top_eco3/src/rtl/dgr_sram_256x64.sv",
    "build/dgr_top_eco3/src/rtl/dgr_tile_phasor_table.sv",
    "build/dgr_top_eco3/src/rtl/dgr_tile_phasor.sv",
    "build/dgr_top_eco3/src/rtl/dgr_tile_phase.sv",
    "build/dgr_top_eco3/src/rtl/dgr_tile_cmul.sv",
    "build/dgr_top_eco3/src/rtl/dgr_tile_accfile.sv",
    "build/dgr_top_eco3/src/rtl/dgr_tile_drain.sv",
    "build/dgr_top_eco3/src/rtl/dgr_tile.sv",
    "build/dgr_top_eco3/src/rtl/dgr_link_in.sv",
    "build/dgr_top_eco3/src/rtl/dgr_sequencer.sv",
    "build/dgr_top_eco3/src/rtl/dgr_broadcast.sv",
    "build/dgr_top_eco3/src/rtl/dgr_collect.sv",
    "build/dgr_top_eco3/src/rtl/dgr_link_out.sv",
    "build/dgr_top_eco3/src/rtl/dgr_regs_port.sv",
    "build/dgr_top_eco3/src/rtl/dgr_regs_core.sv",
    "build/dgr_top_eco3/src/rtl/dgr_regs.sv",
    "build/dgr_top_eco3/src/rtl/dgr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.893,
      "target_ns": 0.893
    },
    {
      "port": "cfg_clk",
      "period_ns": 5,
      "target_ns": 5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dgr_top_tb",
    "files": [
      "build/dgr_top_eco3/src/tb/dgr_tb_pkg.sv",
      "build/dgr_top_eco3/src/tb/dgr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/dgr_top_eco3/src/tests/cases/phasor_table.hex",
      "build/dgr_top_eco3/src/tests/cases/workload_stream.hex",
      "build/dgr_top_eco3/src/tests/cases/workload_wterm.hex",
      "build/dgr_top_eco3/src/tests/cases/workload_c2_expected.hex",
      "build/dgr_top_eco3/src/tests/cases/workload_c4_expected.hex",
      "build/dgr_top_eco3/src/tests/cases/workload_c6_expected.hex"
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
      "+test=scan_mode +seed=11",
      "+test=status_flag,shift_capture +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/dgr_top_eco3/src/model/dgr_model.py",
  "macros": [
    "dgr_tile",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dgr_top_spare/config.mk",
    "sdc": [
      "constraints/g1120/dgr_top_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_visibility",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
