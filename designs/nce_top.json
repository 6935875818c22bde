{
  "top": "nce_top",
  "files": [
    "rtl/nce_clock_gate.sv",
    "rtl/nce_sram_256x64.sv",
    "rtl/nce_sram_64x256.sv",
    "rtl/nce_part_fifo.sv",
    "rtl/nce_elem_buf.sv",
    "rtl/nce_part_ctrl.sv",
    "rtl/nce_seq_gen.sv",
    "rtl/nce_regen.sv",
    "rtl/nce_lane.sv",
    "rtl/nce_accum.sv",
    "rtl/nce_bias.sv",
    "rtl/nce_part.sv",
    "rtl/nce_reset_sync.sv",
    "rtl/nce_cdc_event.sv",
    "rtl/nce_base_fifo.sv",
    "rtl/nce_station.sv",
    "rtl/nce_flag_station.sv",
    "rtl/nce_sram_256x128.sv",
    "rtl/nce_regfile.sv",
    "rtl/nce_ctx_active.sv",
    "rtl/nce_pass_ctrl.sv",
    "rtl/nce_drain_ctrl.sv",
    "rtl/nce_reorder.sv",
    "rtl/nce_smooth.sv",
    "rtl/nce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.741,
      "target_ns": 0.741
    },
    {
      "port": "aclk",
      "period_ns": 1.482,
      "target_ns": 1.482
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nce_tb",
    "files": [
      "tb/nce_tb_source.sv",
      "tb/nce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=grid_half_rate",
      "+test=pilot_patterns +seed=3",
      "+test=contexts",
      "+test=resets,off_context",
      "+test=events,activation_edge",
      "+test=carrier_edge,drain_stall",
      "+test=sources +seed=5",
      "+test=backpressure +seed=7",
      "+test=order_commit,source_change",
      "+test=backpressure +seed=11",
      "+test=contexts +gaps=20 +seed=4"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/nce_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256",
    "nce_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/nce_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": 416
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}