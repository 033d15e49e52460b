{
  "top": "fmap_lane",
  "files": [
    "rtl/fmap_sync2.sv",
    "rtl/fmap_reset_sync.sv",
    "rtl/fmap_clock_gate.sv",
    "rtl/fmap_ingress_fifo.sv",
    "rtl/fmap_row_writer.sv",
    "rtl/fmap_diag_reader.sv",
    "rtl/fmap_rotator.sv",
    "rtl/fmap_pilot_gen.sv",
    "rtl/fmap_inserter.sv",
    "rtl/fmap_ring_node.sv",
    "rtl/fmap_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "lane_clk", "period_ns": 0.88889, "target_ns": 0.88889},
    {"port": "fec_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_dsp_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "fmap_top_tb",
    "instance": "dut.u_lane0",
    "files": [
      "rtl/fmap_clk_switch.sv",
      "rtl/fmap_clk_test_mux.sv",
      "rtl/fmap_reset_ctrl.sv",
      "rtl/fmap_axis_slice.sv",
      "rtl/fmap_bank.sv",
      "rtl/fmap_calendar.sv",
      "rtl/fmap_xbar.sv",
      "rtl/fmap_ring_head.sv",
      "rtl/fmap_top.sv",
      "tb/fmap_tb_pkg.sv",
      "tb/fmap_lane_expect_pkg.sv",
      "tb/fmap_top_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases/fmap_golden.hex"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=m800",
      "+test=rate_change",
      "+test=mapping",
      "+test=reset_fec +fec_phase_ps=300",
      "+test=reset_dsp",
      "+test=reset_ring",
      "+test=framing",
      "+test=sync",
      "+test=regs",
      "+test=stalls",
      "+test=stalls +seed=2 +fec_phase_ps=700"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fmap_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": ["constraints/fmap_lane_m1600.sdc"]
  },
  "goal": {"figure": "bench_ingress_accept_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": ["AXI SmartConnect IP product overview"]}
}
