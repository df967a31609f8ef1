{
  "top": "irl_top",
  "files": [
    "rtl/irl_pkg.sv",
    "rtl/irl_sync.sv",
    "rtl/irl_reset_sync.sv",
    "rtl/irl_clock_gate.sv",
    "rtl/irl_sram_2p_128x64.sv",
    "rtl/irl_sram_1p_64x28.sv",
    "rtl/irl_pipe_timebase.sv",
    "rtl/irl_hash.sv",
    "rtl/irl_sketch_row.sv",
    "rtl/irl_sketch_min.sv",
    "rtl/irl_bucket_table.sv",
    "rtl/irl_class_buckets.sv",
    "rtl/irl_pipe_counter.sv",
    "rtl/irl_verdict.sv",
    "rtl/irl_pipe_regs.sv",
    "rtl/irl_pipe.sv",
    "rtl/irl_reset.sv",
    "rtl/irl_agg.sv",
    "rtl/irl_ring_bridge.sv",
    "rtl/irl_revision.sv",
    "rtl/irl_regs.sv",
    "rtl/irl_tap.sv",
    "rtl/irl_mbist_seq.sv",
    "rtl/irl_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "tck",
      "period_ns": 40,
      "target_ns": 40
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "irl_tb",
    "files": [
      "model/irl_hash_pkg.sv",
      "model/irl_model_pkg.sv",
      "tb/irl_tb_pkg.sv",
      "tb/irl_tb_core.sv",
      "tb/irl_tb_ring.sv",
      "tb/irl_tb_tap.sv",
      "tb/irl_tb_tests.sv",
      "tb/irl_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=sketch",
      "+test=buckets",
      "+test=steal",
      "+test=reset",
      "+test=mbist",
      "+test=mbist_fault +mbist_stuck=u_pipe5.u_destination_table.u_profile_sram +word_fault=u_pipe0.g_row_3.u_sketch_row +word_fault_address=37 +word_fault_bit=19 +word_fault_value=0 +coupling_fault=u_pipe +coupling_fault_aggressor=22 +coupling_fault_victim=41 +coupling_fault_bit=12",
      "+test=mbist_abort",
      "+test=aggregate",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": [
    "model/irl_hash_pkg.sv",
    "model/irl_model_pkg.sv"
  ],
  "macros": [
    "irl_pipe",
    "fakeregfile_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/irl_top/settings.tcl",
    "sdc": [
      "sdc/irl_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pipe_throughput",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
