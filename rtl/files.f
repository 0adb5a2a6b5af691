rtl/me_sync.sv
rtl/me_reset_sync.sv
rtl/me_clock_gate.sv
rtl/me_sram_256x128.sv
rtl/me_sram_64x256.sv
rtl/me_sram_256x64.sv
rtl/me_tap.sv
rtl/me_mbist.sv
rtl/me_reg_port.sv
rtl/me_tile_loader.sv
rtl/me_twiddle_rom.sv
rtl/me_fft_butterfly.sv
rtl/me_fft_stage.sv
rtl/me_fft_engine.sv
rtl/me_window.sv
rtl/me_rsqrt_rom.sv
rtl/me_normalizer.sv
rtl/me_peak_picker.sv
rtl/me_subpixel_fit.sv
rtl/me_transform_ctrl.sv
rtl/me_candidate_store.sv
rtl/me_assign_rows.sv
rtl/me_assign_lane.sv
rtl/me_vector_out.sv
rtl/me_assign.sv
rtl/mikkeli_me.sv
