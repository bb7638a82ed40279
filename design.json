{
  "top": "gridasm",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_cell.v",
    "rtl/reset_sync.v",
    "rtl/clock_mux.v",
    "rtl/sram_256x64.v",
    "rtl/sram_128x64.v",
    "rtl/ingress_fifo.v",
    "rtl/gain_stage.v",
    "rtl/symbol_start.v",
    "rtl/context_table.v",
    "rtl/prb_merge.v",
    "rtl/crs_gen.v",
    "rtl/symbol_buffer.v",
    "rtl/release_sched.v",
    "rtl/ifft_feed.v",
    "rtl/mode_ctrl.v",
    "rtl/revision_tie.v",
    "rtl/ring_regs.v",
    "rtl/ring_node.v",
    "rtl/rf_timer.v",
    "rtl/clock_switch.v",
    "rtl/gridasm.v"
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
      "tb/gridasm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +then=realign_leads",
      "+test=latency +then=order",
      "+test=mode_switch +then=rf_pulses",
      "+test=reset_core +then=reset_pulses",
      "+test=reset_rf +then=rf_edge",
      "+test=reset_ring +then=drop_switch",
      "+test=frame_wrap +then=test_mode",
      "+test=subframes +then=hold_edges",
      "+test=stalls +then=fifo_entries",
      "+test=conflicts +then=nr_priority",
      "+test=ring +then=count_hold",
      "+test=align +then=realign"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gridasm_model.py",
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
