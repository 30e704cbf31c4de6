{
  "top": "epn_part",
  "files": [
    "rtl/common/epn_clock_gate.v",
    "rtl/common/epn_reset_sync.v",
    "rtl/common/epn_sram_256x128.v",
    "rtl/common/epn_sram_64x256.v",
    "rtl/common/epn_sync.v",
    "rtl/part/epn_compute.v",
    "rtl/part/epn_decode_order.v",
    "rtl/part/epn_gather_buffer.v",
    "rtl/part/epn_hyp_buffer.v",
    "rtl/part/epn_index_queue.v",
    "rtl/part/epn_issue.v",
    "rtl/part/epn_latent_buffer.v",
    "rtl/part/epn_latent_former.v",
    "rtl/part/epn_layer_output.v",
    "rtl/part/epn_lookup.v",
    "rtl/part/epn_mac_array.v",
    "rtl/part/epn_mean_round.v",
    "rtl/part/epn_offset_table.v",
    "rtl/part/epn_param_fetch.v",
    "rtl/part/epn_part.v",
    "rtl/part/epn_reg_target.v",
    "rtl/part/epn_requant.v",
    "rtl/part/epn_scale_index.v",
    "rtl/part/epn_sequencer.v",
    "rtl/part/epn_symbol_lookup.v",
    "rtl/part/epn_weight_memory.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "epn_tb",
    "files": [
      "rtl/top/epn_ahb_slave.v",
      "rtl/top/epn_bus_bridge.v",
      "rtl/top/epn_gather.v",
      "rtl/top/epn_hyp_input.v",
      "rtl/top/epn_lane.v",
      "rtl/top/epn_lat_output.v",
      "rtl/top/epn_reg_file.v",
      "rtl/top/epn_reset_ctrl.v",
      "rtl/top/epn_top.v",
      "tb/epn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=widths",
      "+test=pause",
      "+test=onedeep",
      "+test=extremes",
      "+test=backpressure +seed=1",
      "+test=latstall",
      "+test=host",
      "+test=reset_clk",
      "+test=reset_hclk",
      "+test=reset_both +seed=2",
      "+test=narrow +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/epn_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/epn_part.sdc"
    ]
  },
  "goal": {
    "figure": "bench_nonanchor_cycles",
    "claimed": 400
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
