#!/bin/sh
# FFT engine unit test in Verilator; usage: run.sh [BUILD_DIR] [RANDOM_TRANSFORMS] [SEED]
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/unit/fft_engine}
mkdir -p "$build"

python3 "$here/gen_vectors.py" "$build" --random "${2:-2000}" --seed "${3:-1}"

verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module tb_fft_engine -Mdir "$build/obj" \
  -F "$here/sources.f"

"$build/obj/Vtb_fft_engine" +stimulus="$build/stimulus.txt" +expected="$build/expected.txt"
