{
  "top": "trg_lane",
  "files": [
    "build/eco/src/rtl/trg_pkg.sv",
    "build/eco/src/rtl/trg_sync.sv",
    "build/eco/src/rtl/trg_reset_sync.sv",
    "build/eco/src/rtl/trg_clock_gate.sv",
    "build/eco/src/rtl/trg_clock_mux.sv",
    "build/eco/src/rtl/trg_rx_capture.sv",
    "build/eco/src/rtl/trg_rx_fifo.sv",
    "build/eco/src/rtl/trg_lane_align.sv",
    "build/eco/src/rtl/trg_crossing_finder.sv",
    "build/eco/src/rtl/trg_preamble_matcher.sv",
    "build/eco/src/rtl/trg_strobe_timer.sv",
    "build/eco/src/rtl/trg_ui_sampler.sv",
    "build/eco/src/rtl/trg_dfe.sv",
    "build/eco/src/rtl/trg_mask_slice.sv",
    "build/eco/src/rtl/trg_mask_tester.sv",
    "build/eco/src/rtl/trg_lane_regs.sv",
    "build/eco/src/rtl/trg_ring_node.sv",
    "build/eco/src/rtl/trg_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trg_tb",
    "files": [
      "build/eco/src/rtl/trg_sram_256x64.sv",
      "build/eco/src/rtl/trg_ring_master.sv",
      "build/eco/src/rtl/trg_top_regs.sv",
      "build/eco/src/rtl/trg_strobe_broadcast.sv",
      "build/eco/src/rtl/trg_align_control.sv",
      "build/eco/src/rtl/trg_trigger_qualifier.sv",
      "build/eco/src/rtl/trg_timestamp.sv",
      "build/eco/src/rtl/trg_history_writer.sv",
      "build/eco/src/rtl/trg_readout.sv",
      "build/eco/src/rtl/trg_top.sv",
      "build/eco/src/tb/models/fakeram_256x64.sv",
      "build/eco/src/tb/trg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+case=workload",
      "+case=rx_phases",
      "+case=strobe_drift",
      "+case=lane_violations",
      "+case=slow_edges",
      "+case=role_change",
      "+case=rearm_stalls",
      "+case=reset_defaults",
      "+case=resets_alone",
      "+case=resets_min",
      "+case=rate_4800",
      "+case=ring_order"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/trg_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/trg_lane.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 16
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
