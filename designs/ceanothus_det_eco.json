{
  "top": "ceanothus_det",
  "files": [
    "build/eco_source/rtl/engine/interp_coeff_pkg.sv",
    "build/eco_source/rtl/engine/engine_pkg.sv",
    "build/eco_source/rtl/lib/clock_gate.sv",
    "build/eco_source/rtl/lib/clock_mux.sv",
    "build/eco_source/rtl/lib/sync_cell.sv",
    "build/eco_source/rtl/engine/engine_clocks.sv",
    "build/eco_source/rtl/engine/sample_input.sv",
    "build/eco_source/rtl/engine/interpolator.sv",
    "build/eco_source/rtl/engine/branch_metric.sv",
    "build/eco_source/rtl/engine/acs.sv",
    "build/eco_source/rtl/engine/survivor_update.sv",
    "build/eco_source/rtl/engine/sova.sv",
    "build/eco_source/rtl/engine/llr_output.sv",
    "build/eco_source/rtl/engine/engine_control.sv",
    "build/eco_source/rtl/engine/det_engine.sv",
    "build/eco_source/rtl/lib/buffer_ram.sv",
    "build/eco_source/rtl/top/clock_reset.sv",
    "build/eco_source/rtl/top/ingest.sv",
    "build/eco_source/rtl/top/input_buffer.sv",
    "build/eco_source/rtl/top/segment_scheduler.sv",
    "build/eco_source/rtl/top/llr_collect.sv",
    "build/eco_source/rtl/top/apb_regs.sv",
    "build/eco_source/rtl/top/write_pipe.sv",
    "build/eco_source/rtl/top/ceanothus_det.sv"
  ],
  "clocks": [
    {
      "port": "clk_ch",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_wr",
      "period_ns": 1.666,
      "target_ns": 1.666
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ceanothus_det_tb",
    "files": [
      "build/eco_source/tb/bench_pkg.sv",
      "build/eco_source/tb/bench_phase.sv",
      "build/eco_source/tb/bench_channel_reset.sv",
      "build/eco_source/tb/bench_west.sv",
      "build/eco_source/tb/bench_east.sv",
      "build/eco_source/tb/bench_apb.sv",
      "build/eco_source/tb/bench_write_bus.sv",
      "build/eco_source/tb/ceanothus_det_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=reset_alone",
      "+test=reset_minimum +seed=3",
      "+test=phase",
      "+test=backpressure",
      "+test=sets_lengths",
      "+test=sector_idle",
      "+test=disable_enable",
      "+test=config_change",
      "+test=apb",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "macros": [
    "fakeregfile_128x64",
    "det_engine"
  ],
  "flow": {
    "config": "flow/ceanothus_det/config.mk",
    "sdc": [
      "constraints/ceanothus_det.sdc"
    ]
  },
  "inc": [],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "spec": "doc/specification.rst",
  "model": "model/detector.py",
  "platform": "asap7",
  "goal": {
    "figure": "llr_pairs_per_d2_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
