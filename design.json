{
  "top": "boerne_hpu",
  "files": [
    "rtl/boerne_pkg.sv",
    "rtl/boerne_ahb_bridge.sv",
    "rtl/boerne_ahb_slave.sv",
    "rtl/boerne_ahb_stage.sv",
    "rtl/boerne_cal_pipe.sv",
    "rtl/boerne_clock_gate.sv",
    "rtl/boerne_close_walk.sv",
    "rtl/boerne_cluster_engine.sv",
    "rtl/boerne_coef_bank.sv",
    "rtl/boerne_engine_slot.sv",
    "rtl/boerne_engine_sum.sv",
    "rtl/boerne_engine_window.sv",
    "rtl/boerne_hpu.sv",
    "rtl/boerne_link_ingress.sv",
    "rtl/boerne_mem_bus.sv",
    "rtl/boerne_member_store.sv",
    "rtl/boerne_merger.sv",
    "rtl/boerne_merger_buffer.sv",
    "rtl/boerne_merger_fanout.sv",
    "rtl/boerne_record_port.sv",
    "rtl/boerne_region_wake.sv",
    "rtl/boerne_regs.sv",
    "rtl/boerne_reset_sync.sv",
    "rtl/boerne_sync.sv",
    "rtl/boerne_time_step.sv",
    "rtl/boerne_wake_hold.sv",
    "rtl/boerne_walk_curve.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_col",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "clk_ahb",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_col_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ahb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "boerne_hpu_tb",
    "files": [
      "tb/boerne_hpu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_col",
      "+test=reset_ahb",
      "+test=idle",
      "+test=flush",
      "+test=backpressure",
      "+test=rollover",
      "+test=rewrite",
      "+test=bus",
      "+test=slots", "+test=members"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/boerne_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func/boerne_hpu.sdc"
    ]
  },
  "goal": {
    "figure": "sustained_mhits",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
