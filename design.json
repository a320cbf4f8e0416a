{
  "top": "oatmeal_stb",
  "files": [
    "rtl/oatmeal_stb_clock_gate.sv",
    "rtl/oatmeal_stb_sync.sv",
    "rtl/oatmeal_stb_reset_sync.sv",
    "rtl/oatmeal_stb_sram.sv",
    "rtl/oatmeal_stb_reset_control.sv",
    "rtl/oatmeal_stb_commit_port.sv",
    "rtl/oatmeal_stb_store_queue.sv",
    "rtl/oatmeal_stb_forward_group.sv",
    "rtl/oatmeal_stb_forward_pick.sv",
    "rtl/oatmeal_stb_forward_port.sv",
    "rtl/oatmeal_stb_drain_arbiter.sv",
    "rtl/oatmeal_stb_drain_path.sv",
    "rtl/oatmeal_stb_combine_buffer.sv",
    "rtl/oatmeal_stb_write_out.sv",
    "rtl/oatmeal_stb_crossing_fifo.sv",
    "rtl/oatmeal_stb_l2_link.sv",
    "rtl/oatmeal_stb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9,
      "target_ns": 0.9
    },
    {
      "port": "clk_l2",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_l2_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "oatmeal_stb_tb",
    "files": [
      "tb/oatmeal_stb_reference.sv",
      "tb/oatmeal_stb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=forward",
      "+test=config",
      "+test=backpressure",
      "+test=order",
      "+test=close",
      "+test=resets",
      "+test=protocol_findings",
      "+test=mutant_cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/oatmeal_stb_reference.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/oatmeal_stb.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drain_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
