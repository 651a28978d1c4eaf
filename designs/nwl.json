{
  "top": "nwl",
  "files": [
    "rtl/nwl_tables_pkg.sv",
    "rtl/nwl_sync.sv",
    "rtl/nwl_clock_gate.sv",
    "rtl/nwl_sram_2048x39.sv",
    "rtl/nwl_sram_256x64.sv",
    "rtl/nwl_rf_128x64.sv",
    "rtl/nwl_rf_64x64.sv",
    "rtl/nwl_reset_bypass.sv",
    "rtl/nwl_clock_reset.sv",
    "rtl/nwl_ring.sv",
    "rtl/nwl_capture.sv",
    "rtl/nwl_replay_mux.sv",
    "rtl/nwl_halfband.sv",
    "rtl/nwl_pss_correlator.sv",
    "rtl/nwl_peak_match.sv",
    "rtl/nwl_peak_list.sv",
    "rtl/nwl_cfo_estimator.sv",
    "rtl/nwl_derotator.sv",
    "rtl/nwl_fft_butterfly.sv",
    "rtl/nwl_fft_delay_line.sv",
    "rtl/nwl_fft_twiddle.sv",
    "rtl/nwl_fft.sv",
    "rtl/nwl_sss_detector.sv",
    "rtl/nwl_crs_profile.sv",
    "rtl/nwl_host_stream.sv",
    "rtl/nwl_sequencer.sv",
    "rtl/nwl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "nwl_tb",
    "files": [
      "tb/nwl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=fe_capture +seed=1",
      "+test=core_reset +seed=2",
      "+test=ring_reset +case=equal_echo +candidates=4 +seed=3",
      "+test=dump_backpressure +case=strong_echo +seed=4",
      "+test=wrap",
      "+test=gain_step",
      "+test=edge_lags",
      "+test=early_path",
      "+test=reset_edges +seed=5",
      "+test=echo_path",
      "+test=snapshot_race +seed=6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nwl_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/nwl_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_search_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
