{
  "top": "trg_lane",
  "files": [
    "rtl/trg_pkg.sv",
    "rtl/trg_sync.sv",
    "rtl/trg_reset_sync.sv",
    "rtl/trg_clock_gate.sv",
    "rtl/trg_clock_mux.sv",
    "rtl/trg_rx_capture.sv",
    "rtl/trg_rx_fifo.sv",
    "rtl/trg_lane_align.sv",
    "rtl/trg_crossing_finder.sv",
    "rtl/trg_preamble_matcher.sv",
    "rtl/trg_strobe_timer.sv",
    "rtl/trg_ui_sampler.sv",
    "rtl/trg_dfe.sv",
    "rtl/trg_mask_slice.sv",
    "rtl/trg_mask_tester.sv",
    "rtl/trg_lane_regs.sv",
    "rtl/trg_ring_node.sv",
    "rtl/trg_lane.sv"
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
      "rtl/trg_sram_256x64.sv",
      "rtl/trg_ring_master.sv",
      "rtl/trg_top_regs.sv",
      "rtl/trg_strobe_broadcast.sv",
      "rtl/trg_align_control.sv",
      "rtl/trg_trigger_qualifier.sv",
      "rtl/trg_timestamp.sv",
      "rtl/trg_history_writer.sv",
      "rtl/trg_readout.sv",
      "rtl/trg_top.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/trg_tb.sv"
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
