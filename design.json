{
  "top": "ipf",
  "files": [
    "rtl/ipf_pkg.sv",
    "rtl/ipf.sv",
    "rtl/ipf_axi_slave.sv",
    "rtl/ipf_bus_stages.sv",
    "rtl/ipf_cache_port.sv",
    "rtl/ipf_clock_divider.sv",
    "rtl/ipf_clock_gate.sv",
    "rtl/ipf_clock_mux.sv",
    "rtl/ipf_core_port.sv",
    "rtl/ipf_dup_filter.sv",
    "rtl/ipf_engine_arbiter.sv",
    "rtl/ipf_index_table.sv",
    "rtl/ipf_line_assembly.sv",
    "rtl/ipf_line_cache.sv",
    "rtl/ipf_line_check.sv",
    "rtl/ipf_miss_control.sv",
    "rtl/ipf_prefetch_queue.sv",
    "rtl/ipf_read_arbiter.sv",
    "rtl/ipf_registers.sv",
    "rtl/ipf_replay.sv",
    "rtl/ipf_replay_engine.sv",
    "rtl/ipf_reset_sync.sv",
    "rtl/ipf_retire_compactor.sv",
    "rtl/ipf_round_robin.sv",
    "rtl/ipf_sram_256x34.sv",
    "rtl/ipf_sram_64x256.sv",
    "rtl/ipf_write_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ipf_tb",
    "files": [
      "tb/ipf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=credit_stall",
      "+test=index_stream",
      "+test=link_reset",
      "+test=reset_release",
      "+test=reset_edges",
      "+test=reset_random +verilator+rand+reset+2",
      "+test=axi",
      "+test=wrap",
      "+test=stream_owner",
      "+test=next_line"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ipf_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ipf_func.sdc",
      "constraints/ipf_shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
