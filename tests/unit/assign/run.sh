#!/bin/bash
# Assignment unit test: run.sh BUILD_FOLDER [LANES..]
set -euo pipefail
export PYTHONDONTWRITEBYTECODE=1

here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "$here/../../../rtl" && pwd)
build=$(mkdir -p "$1" && cd "$1" && pwd)
shift
lanes=${*:-"4 8 16"}

# Cases from the reference
cases="zero limits rows random"
for name in $cases; do
  python3 "$here/gen_case.py" "$name" "$build/cases/$name" --seed 7 > "$build/cases_$name.log"
  tail -1 "$build/cases_$name.log"
done

failed=0
for width in $lanes; do
  verilator --binary --timing -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
    -GLANES="$width" --top-module tb_assign -Mdir "$build/obj$width" -j 4 \
    "$here/tb_assign.sv" "$here/tb_sram.sv" "$here/icg_model.sv" \
    "$rtl/me_clock_gate.sv" "$rtl/me_assign.sv" "$rtl/me_assign_rows.sv" "$rtl/me_assign_lane.sv" \
    "$rtl/me_vector_out.sv" "$rtl/me_candidate_store.sv" > "$build/build$width.log" 2>&1 \
    || { tail -20 "$build/build$width.log"; exit 1; }

  # Vector port always ready, then random stalls
  for name in $cases; do
    blocks=$(cat "$build/cases/$name/count")
    for ready in 100 60 25; do
      log="$build/run_${width}_${name}_${ready}.log"
      "$build/obj$width/Vtb_assign" +dir="$build/cases/$name" +blocks="$blocks" +ready="$ready" +seed=$((width + ready)) \
        > "$log" 2>&1 || true
      result=$(grep -E "^(PASS|FAIL)" "$log" || echo "FAIL (no result)")
      rate=$(grep "cycles per block" "$log" | sed 's/.*: //' || true)
      echo "LANES $width $name ready $ready%: $result, $rate cycles per block"
      if [[ $result != PASS ]]; then
        failed=1
        grep ERROR "$log" | head -5
      fi
    done
  done
done

exit $failed
