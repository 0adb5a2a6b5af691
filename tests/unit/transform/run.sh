#!/bin/sh
# Transform unit bench in Verilator; usage: run.sh [BUILD_DIR] [SEED]
# NORM_PHASES=1 adds runs with the normalizer output delayed by 1 to 3 cycles.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/unit/transform}
seed=${2:-1}
mkdir -p "$build"

python3 "$here/gen_cases.py" "$build" --seed "$seed"

compile() {
  verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_transform -Mdir "$1" \
    "$root/rtl/me_clock_gate.sv" "$root/rtl/me_twiddle_rom.sv" "$root/rtl/me_fft_butterfly.sv" \
    "$root/rtl/me_fft_stage.sv" "$root/rtl/me_fft_engine.sv" "$root/rtl/me_rsqrt_rom.sv" \
    "$2" "$root/rtl/me_peak_picker.sv" "$root/rtl/me_subpixel_fit.sv" \
    "$root/rtl/me_window.sv" "$root/rtl/me_transform_ctrl.sv" \
    "$here/tb_cells.sv" "$here/tb_sram.sv" "$here/tb_transform.sv" $3
}

run() {
  "$1/Vtb_transform" +cases="$build" +verilator+seed+"$seed" +verilator+error+limit+100000 $2
}

compile "$build/obj" "$root/rtl/me_normalizer.sv"
run "$build/obj"
run "$build/obj" +periodic_slots

if [ "${NORM_PHASES:-0}" = 1 ]; then
  sed 's/^module me_normalizer\b/module me_normalizer_core/' "$root/rtl/me_normalizer.sv" > "$build/me_normalizer_core.sv"
  compile "$build/obj_phases" "$build/me_normalizer_core.sv" "$here/tb_normalizer_delay.sv"
  for extra in 1 2 3; do
    run "$build/obj_phases" +norm_extra=$extra
  done
fi
