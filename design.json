{
  "top": "recombiner",
  "files": [
    "rtl/recombiner_pkg.sv",
    "rtl/polyphase_coefficients_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/occ.sv",
    "rtl/clock_control_chain.sv",
    "rtl/sram_2c_128x64.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_2p_64x64.sv",
    "rtl/ring_node.sv",
    "rtl/register_file.sv",
    "rtl/config_crossing.sv",
    "rtl/status_crossing.sv",
    "rtl/table_crossing.sv",
    "rtl/ingress.sv",
    "rtl/align_buffer.sv",
    "rtl/align_read.sv",
    "rtl/multiplier.sv",
    "rtl/farrow.sv",
    "rtl/nco.sv",
    "rtl/rotator.sv",
    "rtl/edge_detector.sv",
    "rtl/loop_filter.sv",
    "rtl/correction.sv",
    "rtl/ifft8.sv",
    "rtl/polyphase.sv",
    "rtl/egress.sv",
    "rtl/recombiner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_pkt",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_shift",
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
      "port": "rst_pkt_n",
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
    "top": "recombiner_tb",
    "files": [
      "tb/ring_master.sv",
      "tb/axis_source.sv",
      "tb/axis_sink.sv",
      "tb/recombiner_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=skew_2us",
      "+test=skew_3p6us",
      "+test=reset_core",
      "+test=reset_packet",
      "+test=reset_ring",
      "+test=packet_faults",
      "+test=delay_ramp",
      "+test=backpressure",
      "+test=channel_toggle",
      "+test=start_rule",
      "+test=registers_table"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/recombiner.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
