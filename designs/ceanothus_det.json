{
  "top": "ceanothus_det",
  "files": [
    "rtl/engine/interp_coeff_pkg.sv",
    "rtl/engine/engine_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/sync_cell.sv",
    "rtl/engine/engine_clocks.sv",
    "rtl/engine/sample_input.sv",
    "rtl/engine/interpolator.sv",
    "rtl/engine/branch_metric.sv",
    "rtl/engine/acs.sv",
    "rtl/engine/survivor_update.sv",
    "rtl/engine/sova.sv",
    "rtl/engine/llr_output.sv",
    "rtl/engine/engine_control.sv",
    "rtl/engine/det_engine.sv",
    "rtl/lib/buffer_ram.sv",
    "rtl/top/clock_reset.sv",
    "rtl/top/ingest.sv",
    "rtl/top/input_buffer.sv",
    "rtl/top/segment_scheduler.sv",
    "rtl/top/llr_collect.sv",
    "rtl/top/apb_regs.sv",
    "rtl/top/write_pipe.sv",
    "rtl/top/ceanothus_det.sv"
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
      "tb/bench_pkg.sv",
      "tb/bench_phase.sv",
      "tb/bench_channel_reset.sv",
      "tb/bench_west.sv",
      "tb/bench_east.sv",
      "tb/bench_apb.sv",
      "tb/bench_write_bus.sv",
      "tb/ceanothus_det_tb.sv"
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
