{
  "top": "wpe_top",
  "files": [
    "rtl/wpe_pkg.sv",
    "rtl/wpe_sync.sv",
    "rtl/wpe_reset_sync.sv",
    "rtl/wpe_clock_gate.sv",
    "rtl/wpe_sram_128x64.sv",
    "rtl/wpe_sram_32x46.sv",
    "rtl/wpe_skid.sv",
    "rtl/wpe_satadd.sv",
    "rtl/wpe_satmul.sv",
    "rtl/wpe_fp_round.sv",
    "rtl/wpe_fp_add.sv",
    "rtl/wpe_fp_mul.sv",
    "rtl/wpe_fp_div.sv",
    "rtl/wpe_fp_scale.sv",
    "rtl/wpe_int_to_fp.sv",
    "rtl/wpe_sad_lane.sv",
    "rtl/wpe_sad_array.sv",
    "rtl/wpe_front_control.sv",
    "rtl/wpe_front.sv",
    "rtl/wpe_stats.sv",
    "rtl/wpe_solver.sv",
    "rtl/wpe_seeder.sv",
    "rtl/wpe_frame_pair.sv",
    "rtl/wpe_revision.sv",
    "rtl/wpe_regs.sv",
    "rtl/wpe_cfg_send.sv",
    "rtl/wpe_status_receive.sv",
    "rtl/wpe_ring_node.sv",
    "rtl/wpe_cfg_receive.sv",
    "rtl/wpe_status_send.sv",
    "rtl/wpe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.69,
      "target_ns": 0.69
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "wpe_tb",
    "files": [
      "tb/models/fakeram7_128x64.sv",
      "tb/models/fakeram_32x46.sv",
      "tb/wpe_tb_gate_pkg.sv",
      "tb/models/icg_asap7.sv",
      "tb/models/aoi22_asap7.sv",
      "tb/models/tiehi_asap7.sv",
      "tb/models/tielo_asap7.sv",
      "tb/wpe_tb_source.sv",
      "tb/wpe_tb_gates.sv",
      "tb/wpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=crossing_resets",
      "+test=backpressure",
      "+test=selection",
      "+test=global_warp",
      "+test=bad_bands",
      "+test=edges",
      "+test=settings",
      "+test=stream_align"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "fakeram7_128x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": []
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
