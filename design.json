{
  "top": "range_partitioner",
  "files": [
    "rtl/rp_reset_sync.sv",
    "rtl/rp_clock_gate.sv",
    "rtl/rp_sram_sp_128x64.sv",
    "rtl/rp_sram_sp_64x256.sv",
    "rtl/rp_sram_1r1w_128x64.sv",
    "rtl/rp_pipeline_control.sv",
    "rtl/rp_ingress.sv",
    "rtl/rp_tree_flops.sv",
    "rtl/rp_tree_level.sv",
    "rtl/rp_row_buffer.sv",
    "rtl/rp_page_queue.sv",
    "rtl/rp_descriptor_queue.sv",
    "rtl/rp_buffer_manager.sv",
    "rtl/rp_egress.sv",
    "rtl/rp_noc_stage.sv",
    "rtl/range_partitioner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_noc",
      "period_ns": 0.9091,
      "target_ns": 0.9091
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_noc_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "range_partitioner_tb",
    "files": [
      "tb/rp_reference_model.sv",
      "tb/range_partitioner_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=uniform +seed=1",
      "+test=config_stream +seed=2",
      "+test=backpressure +seed=3",
      "+test=wait_for_valid +seed=4",
      "+test=flush +seed=5",
      "+test=core_reset +seed=6",
      "+test=noc_reset +seed=7",
      "+test=reset_min +seed=8",
      "+test=noc_bus +seed=9",
      "+test=config_first +seed=10",
      "+test=order +seed=11"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/rp_reference_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
