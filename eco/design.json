{
  "top": "lanyard_ntb",
  "files": [
    "build/eco/src/rtl/ntb_pkg.sv",
    "build/eco/src/rtl/ntb_clock_mux.sv",
    "build/eco/src/rtl/ntb_ats_rx.sv",
    "build/eco/src/rtl/ntb_ats_tx.sv",
    "build/eco/src/rtl/ntb_first_one.sv",
    "build/eco/src/rtl/ntb_onehot_index.sv",
    "build/eco/src/rtl/ntb_ram_256x64.sv",
    "build/eco/src/rtl/ntb_way_compare.sv",
    "build/eco/src/rtl/ntb_cache.sv",
    "build/eco/src/rtl/ntb_rewrite.sv",
    "build/eco/src/rtl/ntb_dispatch.sv",
    "build/eco/src/rtl/ntb_egress.sv",
    "build/eco/src/rtl/ntb_header_pipe.sv",
    "build/eco/src/rtl/ntb_ingress.sv",
    "build/eco/src/rtl/ntb_clock_gate.sv",
    "build/eco/src/rtl/ntb_inval_queue.sv",
    "build/eco/src/rtl/ntb_itag_tracker.sv",
    "build/eco/src/rtl/ntb_mbist_ctrl.sv",
    "build/eco/src/rtl/ntb_ptt_entry.sv",
    "build/eco/src/rtl/ntb_ptt.sv",
    "build/eco/src/rtl/ntb_scrub.sv",
    "build/eco/src/rtl/ntb_slot_arbiter.sv",
    "build/eco/src/rtl/ntb_regfile_128x64.sv",
    "build/eco/src/rtl/ntb_stall_queue.sv",
    "build/eco/src/rtl/ntb_ram_256x128.sv",
    "build/eco/src/rtl/ntb_window.sv",
    "build/eco/src/rtl/ntb_dir.sv",
    "build/eco/src/rtl/ntb_sync.sv",
    "build/eco/src/rtl/ntb_reg_port.sv",
    "build/eco/src/rtl/ntb_regs.sv",
    "build/eco/src/rtl/ntb_reset_sync.sv",
    "build/eco/src/rtl/lanyard_ntb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lanyard_ntb_tb",
    "files": [
      "build/eco/src/tb/ntb_tb_pkg.sv",
      "build/eco/src/tb/ntb_ref_model.sv",
      "build/eco/src/tb/ntb_agents_pkg.sv",
      "build/eco/src/tb/ntb_header_driver.sv",
      "build/eco/src/tb/ntb_header_sink.sv",
      "build/eco/src/tb/ntb_ats_agent.sv",
      "build/eco/src/tb/ntb_reg_driver.sv",
      "build/eco/src/tb/ntb_monitor.sv",
      "build/eco/src/tb/ntb_tests.sv",
      "build/eco/src/tb/lanyard_ntb_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=registers +seed=3",
      "+test=misses +seed=2",
      "+test=errors +seed=4",
      "+test=invalidation +seed=5",
      "+test=core_reset +seed=6",
      "+test=resets +seed=7",
      "+test=bist +seed=8",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=control +seed=9",
      "+test=bist_restart +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/tb/ntb_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
