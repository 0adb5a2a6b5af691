../../../rtl/me_twiddle_rom.sv
../../../rtl/me_fft_butterfly.sv
../../../rtl/me_fft_stage.sv
../../../rtl/me_fft_engine.sv
me_clock_gate.sv
tb_fft_engine.sv
