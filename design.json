{
  "top": "txfa",
  "files": [
    "rtl/txfa_pkg.sv",
    "rtl/txfa_lane_pkg.sv",
    "rtl/clk_gate.sv",
    "rtl/reg_bridge.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_2048x39.sv",
    "rtl/sync_2ff.sv",
    "rtl/txfa.sv",
    "rtl/txfa_bank_channel.sv",
    "rtl/txfa_desc_dispatch.sv",
    "rtl/txfa_desc_store.sv",
    "rtl/txfa_grid_ctrl.sv",
    "rtl/txfa_lane.sv",
    "rtl/txfa_lane_command.sv",
    "rtl/txfa_lane_input.sv",
    "rtl/txfa_lane_mapper.sv",
    "rtl/txfa_lane_queue.sv",
    "rtl/txfa_lane_scale.sv",
    "rtl/txfa_lane_sequencer.sv",
    "rtl/txfa_null_filler.sv",
    "rtl/txfa_read_port.sv",
    "rtl/txfa_regs.sv",
    "rtl/txfa_write_sched.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.962,
      "target_ns": 0.962
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txfa_tb",
    "files": [
      "model/txfa_model_pkg.sv",
      "tb/txfa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=modulations",
      "+test=stalls",
      "+test=malformed",
      "+test=mapper",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=registers",
      "+test=padding",
      "+test=ppdu",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/txfa_model_pkg.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/txfa_fast_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
