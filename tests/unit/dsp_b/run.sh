#!/bin/sh
# ------------------------------------------------------------------
# run.sh    Loop and frame control testbenches
# ------------------------------------------------------------------

# Usage: run.sh [OFFSET_BINS ...]   (default 8 and 4)

set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/dsp_b}

for bins in ${@:-8 4}; do
  work=$out/bins$bins
  mkdir -p "$work"
  sed "s/OFFSET_BINS = [0-9]*;/OFFSET_BINS = $bins;/" "$root/rtl/oneonta_pkg.sv" > "$work/oneonta_pkg.sv"

  for bench in carrier_loop frame_control; do
    ${VERILATE:-verilator} --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module ${bench}_tb -Mdir "$work/$bench" \
      "$work/oneonta_pkg.sv" "$root/rtl/loop_queue.sv" "$root/rtl/$bench.sv" \
      "$root/tests/unit/dsp_b/${bench}_tb.sv" > "$work/$bench.build.log" 2>&1
    "$work/$bench/V${bench}_tb" +verilator+seed+${SEED:-1} > "$work/$bench.log" 2>&1 || {
      tail -20 "$work/$bench.log"
      exit 1
    }
    grep -E "PASSED|checks|checked" "$work/$bench.log"
  done
done
