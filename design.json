{
  "top": "cleome_mvr",
  "files": [
    "rtl/mvr_pkg.sv",
    "rtl/mvr_synchronizer.sv",
    "rtl/mvr_reset_synchronizer.sv",
    "rtl/mvr_clock_buffer.sv",
    "rtl/mvr_clock_gate.sv",
    "rtl/mvr_clock_mux.sv",
    "rtl/mvr_regfile_128x64.sv",
    "rtl/mvr_ram_256x64.sv",
    "rtl/mvr_shift_clock_divider.sv",
    "rtl/mvr_apb_registers.sv",
    "rtl/mvr_memory_bist.sv",
    "rtl/mvr_source_intake.sv",
    "rtl/mvr_window_intake.sv",
    "rtl/mvr_distance_scaler.sv",
    "rtl/mvr_candidate_builder.sv",
    "rtl/mvr_vector_store.sv",
    "rtl/mvr_sad_engine.sv",
    "rtl/mvr_rate_unit.sv",
    "rtl/mvr_region_sequencer.sv",
    "rtl/cleome_mvr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cleome_mvr_tb",
    "files": [
      "tb/mvr_model_pkg.sv",
      "tb/mvr_bench_pkg.sv",
      "tb/cleome_mvr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=candidates",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=registers",
      "+test=late_result",
      "+test=band_order",
      "+test=mbist",
      "+test=shift_toggle"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mvr_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "search_cycles_times_positions",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ITU-T H.265, subclauses 8.5.3.2.6 to 8.5.3.2.8"
    ]
  }
}
