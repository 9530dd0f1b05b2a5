#!/bin/sh
# ------------------------------------------------------------------
# run.sh    Frame control back-end reset bench
# ------------------------------------------------------------------

set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/resets}
bench=frame_control_resets

mkdir -p "$out"

${VERILATE:-verilator} --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module ${bench}_tb -Mdir "$out/$bench" \
  "$root/rtl/oneonta_pkg.sv" "$root/rtl/loop_queue.sv" "$root/rtl/frame_control.sv" \
  "$root/tests/unit/resets/${bench}_tb.sv" > "$out/$bench.build.log" 2>&1 || {
  tail -20 "$out/$bench.build.log"
  exit 1
}

"$out/$bench/V${bench}_tb" > "$out/$bench.log" 2>&1 || {
  tail -20 "$out/$bench.log"
  exit 1
}

grep -E "checks" "$out/$bench.log"
grep -q "^${bench}_tb PASSED" "$out/$bench.log" || exit 1
grep "PASSED" "$out/$bench.log"
