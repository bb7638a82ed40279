{
  "top": "gridasm",
  "files": [
    "build/eco/count_hold/src/rtl/clock_gate.v",
    "build/eco/count_hold/src/rtl/sync_cell.v",
    "build/eco/count_hold/src/rtl/reset_sync.v",
    "build/eco/count_hold/src/rtl/clock_mux.v",
    "build/eco/count_hold/src/rtl/sram_256x64.v",
    "build/eco/count_hold/src/rtl/sram_128x64.v",
    "build/eco/count_hold/src/rtl/ingress_fifo.v",
    "build/eco/count_hold/src/rtl/gain_stage.v",
    "build/eco/count_hold/src/rtl/context_table.v",
    "build/eco/count_hold/src/rtl/prb_merge.v",
    "build/eco/count_hold/src/rtl/crs_gen.v",
    "build/eco/count_hold/src/rtl/symbol_buffer.v",
    "build/eco/count_hold/src/rtl/release_sched.v",
    "build/eco/count_hold/src/rtl/ifft_feed.v",
    "build/eco/count_hold/src/rtl/mode_ctrl.v",
    "build/eco/count_hold/src/rtl/revision_tie.v",
    "build/eco/count_hold/src/rtl/ring_regs.v",
    "build/eco/count_hold/src/rtl/ring_node.v",
    "build/eco/count_hold/src/rtl/rf_timer.v",
    "build/eco/count_hold/src/rtl/clock_switch.v",
    "build/eco/count_hold/src/rtl/gridasm.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_full",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_eco",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "clk_rf",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rf_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gridasm_tb",
    "files": [
      "build/eco/count_hold/src/tb/gridasm_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/count_hold/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency +then=order",
      "+test=mode_switch",
      "+test=reset_core",
      "+test=reset_rf +then=rf_edge",
      "+test=reset_ring +then=drop_switch",
      "+test=frame_wrap +then=test_mode",
      "+test=subframes +then=hold_edges",
      "+test=stalls +then=fifo_entries",
      "+test=conflicts +then=nr_priority",
      "+test=ring +then=count_hold",
      "+test=align"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/count_hold/src/model/gridasm_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/full.sdc",
      "constraints/eco.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_feed_res_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
