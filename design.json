{
  "top": "mikkeli_me",
  "files": [
    "rtl/me_sync.sv",
    "rtl/me_reset_sync.sv",
    "rtl/me_clock_gate.sv",
    "rtl/me_sram_256x128.sv",
    "rtl/me_sram_64x256.sv",
    "rtl/me_sram_256x64.sv",
    "rtl/me_tap.sv",
    "rtl/me_mbist.sv",
    "rtl/me_reg_port.sv",
    "rtl/me_tile_loader.sv",
    "rtl/me_twiddle_rom.sv",
    "rtl/me_fft_butterfly.sv",
    "rtl/me_fft_stage.sv",
    "rtl/me_fft_engine.sv",
    "rtl/me_window.sv",
    "rtl/me_rsqrt_rom.sv",
    "rtl/me_normalizer.sv",
    "rtl/me_peak_picker.sv",
    "rtl/me_subpixel_fit.sv",
    "rtl/me_transform_ctrl.sv",
    "rtl/me_candidate_store.sv",
    "rtl/me_assign_rows.sv",
    "rtl/me_assign_lane.sv",
    "rtl/me_vector_out.sv",
    "rtl/me_assign.sv",
    "rtl/mikkeli_me.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mikkeli_me_tb",
    "files": [
      "tb/me_tile_source.sv",
      "tb/me_vector_sink.sv",
      "tb/me_reg_master.sv",
      "tb/me_tap_driver.sv",
      "tb/mikkeli_me_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=frame",
      "+test=pans",
      "+test=shift",
      "+test=reset_core",
      "+test=reset_tap",
      "+test=bist",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=regs",
      "+test=peak_min",
      "+test=peak_min_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mikkeli_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mikkeli_me_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A 64-point FFT chip for phase correlation in digital television (the FFT chip paper)",
      "A framework for FFTs on FPGAs"
    ]
  }
}
