{
  "top": "radar_detector",
  "files": [
    "rtl/capture_readout.sv",
    "rtl/capture_writer.sv",
    "rtl/sram_256x128.sv",
    "rtl/capture_buffer.sv",
    "rtl/carry_save_tree.sv",
    "rtl/product_rows.sv",
    "rtl/envelope_power.sv",
    "rtl/halfband_decimator.sv",
    "rtl/quantizer.sv",
    "rtl/front_end.sv",
    "rtl/ingress_port.sv",
    "rtl/prefix_compare.sv",
    "rtl/clock_gate.sv",
    "rtl/prefix_engine.sv",
    "rtl/sram_256x64.sv",
    "rtl/prefix_correlator.sv",
    "rtl/descriptor_store.sv",
    "rtl/mark_map.sv",
    "rtl/skip_map.sv",
    "rtl/pulse_detector.sv",
    "rtl/pulse_judge.sv",
    "rtl/sram_64x28.sv",
    "rtl/tree_walker.sv",
    "rtl/pulse_classifier.sv",
    "rtl/synchronizer.sv",
    "rtl/reg_bank.sv",
    "rtl/reg_port.sv",
    "rtl/report_port.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/scan_clock_mux.sv",
    "rtl/sample_window.sv",
    "rtl/sram_256x32.sv",
    "rtl/sync_lane.sv",
    "rtl/sync_scheduler.sv",
    "rtl/sync_energy.sv",
    "rtl/sync_threshold.sv",
    "rtl/window_writer.sv",
    "rtl/sync_array.sv",
    "rtl/radar_detector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "radar_detector_tb",
    "files": [
      "tb/radar_detector_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers+pulsetrain",
      "+test=resets+sparse+radartrain +seed=7",
      "+test=burst+backpressure+offburst",
      "+test=capture+mask+slowchirp",
      "+test=tone+longtone",
      "+test=offcentre+weakbursts",
      "+test=looptree+longpulse+weaktrain",
      "+test=nearfloor+floor+codedtail",
      "+test=refreeze+wordend+episodes+older",
      "+test=resetlength+maskfull+readreset+minlevel+synctone",
      "+test=scanmode+maskflow+treehold+codedpulse"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/rsd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/radar_detector.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dropped_beats",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
