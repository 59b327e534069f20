{
  "top": "clone_engine",
  "files": [
    "rtl/clone_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_64x64_2p.sv",
    "rtl/skid_buffer.sv",
    "rtl/round_robin_arbiter.sv",
    "rtl/priority_encoder.sv",
    "rtl/register_port.sv",
    "rtl/register_file.sv",
    "rtl/intake.sv",
    "rtl/extent_walker.sv",
    "rtl/lane_crossbar.sv",
    "rtl/inflight_table.sv",
    "rtl/refcount_bank.sv",
    "rtl/commit_unit.sv",
    "rtl/copy_queue.sv",
    "rtl/axi_master.sv",
    "rtl/clone_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "clone_engine_tb",
    "files": ["tb/bench_pkg.sv", "tb/clone_model.sv", "tb/axi_memory.sv", "tb/clone_engine_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 35,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=set_conflict",
      "+test=repeat_clone",
      "+test=more",
      "+test=errors",
      "+test=invalidate",
      "+test=writeback_stall"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/clone_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_extent_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
