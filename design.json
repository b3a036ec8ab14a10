{
  "top": "thirlmere_lag",
  "files": [
    "build/src/rtl/clock_gate.sv",
    "build/src/rtl/credit_counter.sv",
    "build/src/rtl/deq_engine.sv",
    "build/src/rtl/desc_bank.sv",
    "build/src/rtl/drr_sched.sv",
    "build/src/rtl/enq_engine.sv",
    "build/src/rtl/flow_hash.sv",
    "build/src/rtl/flowlet_decide.sv",
    "build/src/rtl/flowlet_ram.sv",
    "build/src/rtl/flowlet_table.sv",
    "build/src/rtl/free_list.sv",
    "build/src/rtl/in_stage.sv",
    "build/src/rtl/link_arbiter.sv",
    "build/src/rtl/link_load.sv",
    "build/src/rtl/link_ram.sv",
    "build/src/rtl/queue_manager.sv",
    "build/src/rtl/queue_seq.sv",
    "build/src/rtl/queue_state.sv",
    "build/src/rtl/reg_bridge.sv",
    "build/src/rtl/reg_file.sv",
    "build/src/rtl/reg_port.sv",
    "build/src/rtl/reset_sync.sv",
    "build/src/rtl/sync_cell.sv",
    "build/src/rtl/thirlmere_lag.sv",
    "build/src/rtl/time_base.sv"
  ],
  "inc": [],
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
      "build/src/model/thirlmere_model_pkg.sv",
      "build/src/tb/thirlmere_lag_tb.sv"
    ],
    "inc": [
      "build/src/tb"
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
  "model": "build/src/model/thirlmere_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x34",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/thirlmere_lag/setup.tcl",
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
