{
  "top": "cgs_top",
  "files": [
    "rtl/cgs_pkg.sv",
    "rtl/cgs_find_next.sv",
    "rtl/cgs_clock_gate.sv",
    "rtl/cgs_entry_ram.sv",
    "rtl/cgs_path_pick.sv",
    "rtl/cgs_entry_update.sv",
    "rtl/cgs_event_dispatch.sv",
    "rtl/cgs_event_queue.sv",
    "rtl/cgs_grant_queue.sv",
    "rtl/cgs_pool.sv",
    "rtl/cgs_ready_map.sv",
    "rtl/cgs_scrubber.sv",
    "rtl/cgs_source_pick.sv",
    "rtl/cgs_lane.sv",
    "rtl/cgs_grant_merge.sv",
    "rtl/cgs_bank_age.sv",
    "rtl/cgs_ram_init.sv",
    "rtl/cgs_bank.sv",
    "rtl/cgs_sync.sv",
    "rtl/cgs_reset_tree.sv",
    "rtl/cgs_skid_buffer.sv",
    "rtl/cgs_ingress.sv",
    "rtl/cgs_event_spine.sv",
    "rtl/cgs_output_queue.sv",
    "rtl/cgs_egress.sv",
    "rtl/cgs_counter.sv",
    "rtl/cgs_config_broadcast.sv",
    "rtl/cgs_timer.sv",
    "rtl/cgs_ahb_slave.sv",
    "rtl/cgs_top.sv"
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
    "top": "cgs_tb",
    "files": [
      "tb/cgs_tb_pkg.sv",
      "tb/cgs_tb_if.sv",
      "tb/cgs_tb_bench.sv",
      "tb/cgs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=credit +seed=3",
      "+test=scrub +seed=4",
      "+test=backpressure +seed=5",
      "+test=echo +seed=6",
      "+test=reset +seed=7",
      "+test=ahb +seed=8",
      "+test=starve +seed=9",
      "+test=order +seed=10",
      "+test=rotation +seed=11",
      "+test=paths +seed=12"
    ]
  },
  "macros": [
    "cgs_bank",
    "fakeregfile_128x64"
  ],
  "flow": {
    "config": "flow/cgs_top/config.mk",
    "sdc": [
      "constraints/cgs_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "spec": "doc/specification.rst",
  "model": "model/cgs_model.py",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
