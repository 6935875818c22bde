{
  "top": "nce_part",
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
    "rtl/nce_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.741,
      "target_ns": 0.741
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "nce_tb",
    "files": [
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
      "rtl/nce_top.sv",
      "tb/nce_tb_source.sv",
      "tb/nce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=saturation",
      "+test=grid_half_rate",
      "+test=pilot_patterns +seed=3",
      "+test=contexts",
      "+test=resets,off_context",
      "+test=events,activation_edge",
      "+test=carrier_edge,drain_stall",
      "+test=sources +seed=5",
      "+test=backpressure +seed=7",
      "+test=order_commit,source_change",
      "+test=contexts +gaps=20 +seed=4"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/nce_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/nce_part.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}