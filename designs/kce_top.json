{
  "top": "kce_top",
  "files": [
    "rtl/kce_pkg.sv",
    "rtl/kce_pipe_pkg.sv",
    "rtl/kce_clock_gate.sv",
    "rtl/kce_reset_sync.sv",
    "rtl/kce_sram_context.sv",
    "rtl/kce_sram_home_tag.sv",
    "rtl/kce_sram_replica.sv",
    "rtl/kce_sram_tag.sv",
    "rtl/kce_sram_version.sv",
    "rtl/kce_pipe.sv",
    "rtl/kce_pipe_broadcast.sv",
    "rtl/kce_pipe_collide.sv",
    "rtl/kce_pipe_check.sv",
    "rtl/kce_pipe_completion.sv",
    "rtl/kce_pipe_fetch.sv",
    "rtl/kce_pipe_input.sv",
    "rtl/kce_pipe_issue.sv",
    "rtl/kce_pipe_lookup.sv",
    "rtl/kce_pipe_replay.sv",
    "rtl/kce_pipe_sweep.sv",
    "rtl/kce_home.sv",
    "rtl/kce_home_credit.sv",
    "rtl/kce_home_fetch_queue.sv",
    "rtl/kce_home_host.sv",
    "rtl/kce_home_issue.sv",
    "rtl/kce_home_miss.sv",
    "rtl/kce_home_update.sv",
    "rtl/kce_top.sv",
    "rtl/kce_top_channel.sv",
    "rtl/kce_top_command.sv",
    "rtl/kce_top_dispatch.sv",
    "rtl/kce_top_egress.sv",
    "rtl/kce_top_ingress.sv",
    "rtl/kce_top_order.sv",
    "rtl/kce_top_registers.sv",
    "rtl/kce_top_reset.sv",
    "rtl/kce_top_slot_select.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kce_tb",
    "files": [
      "tb/kce_tb_pkg.sv",
      "tb/kce_host_table.sv",
      "tb/kce_ref_model.sv",
      "tb/kce_host_model.sv",
      "tb/kce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=stress +seed=3",
      "+test=latency +seed=4",
      "+test=invalidate +seed=5",
      "+test=order +seed=6",
      "+test=status +seed=7",
      "+test=registers +seed=8",
      "+test=reset +seed=9",
      "+test=reset +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=wrap +seed=11",
      "+test=protocol +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/kce_ref_model.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeram7_64x28",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "kce_home",
    "kce_pipe"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kce_top.func.sdc"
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
