{
  "top": "thirlmere_lag",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/credit_counter.sv",
    "rtl/deq_engine.sv",
    "rtl/desc_bank.sv",
    "rtl/drr_sched.sv",
    "rtl/enq_engine.sv",
    "rtl/flow_hash.sv",
    "rtl/flowlet_decide.sv",
    "rtl/flowlet_ram.sv",
    "rtl/flowlet_table.sv",
    "rtl/free_list.sv",
    "rtl/in_stage.sv",
    "rtl/link_arbiter.sv",
    "rtl/link_load.sv",
    "rtl/link_ram.sv",
    "rtl/queue_manager.sv",
    "rtl/queue_seq.sv",
    "rtl/queue_state.sv",
    "rtl/reg_bridge.sv",
    "rtl/reg_file.sv",
    "rtl/reg_port.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_cell.sv",
    "rtl/thirlmere_lag.sv",
    "rtl/time_base.sv"
  ],
  "inc": [],
  "defines": {
    "THIRLMERE_QUEUES_PER_LINK": 8
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "thirlmere_lag_tb",
    "files": [
      "model/thirlmere_model_pkg.sv",
      "tb/thirlmere_lag_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=flowlet",
      "+test=order",
      "+test=stall",
      "+test=startup",
      "+test=lastpick",
      "+test=registers",
      "+test=resets",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/thirlmere_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x34",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/thirlmere_lag_q64/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Flow-Slice: A Novel Load-Balancing Scheme for Multi-Path Switching Systems",
      "Research on Architecture and Key Techniques of Parallel Router Design"
    ]
  }
}
