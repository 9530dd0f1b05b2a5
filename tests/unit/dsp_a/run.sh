#!/bin/sh
# ------------------------------------------------------------------
# run.sh    Unit tests of the front end, correlator and detector
# ------------------------------------------------------------------

# Usage: tests/unit/dsp_a/run.sh [bins ...]
# Each size gets a copy of the package with its own OFFSET_BINS.

set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=$root/rtl
work=${WORK:-$root/build/dsp_a}
bins=${*:-8}

mkdir -p "$work"

folder=$work/frontend
mkdir -p "$folder"
python3 "$here/frontend_cases.py" --out "$folder"
${VERILATE:-verilator} --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module frontend_tb -Mdir "$folder/obj" -o frontend_tb \
  "$rtl/oneonta_pkg.sv" "$rtl/channel_frontend.sv" "$here/frontend_tb.sv" > "$folder/build.log"
(cd "$folder" && ./obj/frontend_tb)

for size in $bins; do
  folder=$work/bank$size
  mkdir -p "$folder"
  sed "s/localparam int OFFSET_BINS = [0-9]*;/localparam int OFFSET_BINS = $size;/" \
    "$rtl/oneonta_pkg.sv" > "$folder/oneonta_pkg.sv"
  python3 "$here/bank_cases.py" --bins "$size" --out "$folder"
  ${VERILATE:-verilator} --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module bank_tb -Mdir "$folder/obj" -o bank_tb \
    "$folder/oneonta_pkg.sv" "$here/clock_gate_model.sv" \
    "$rtl/sample_buffer.sv" "$rtl/corr_lane.sv" "$rtl/correlator.sv" \
    "$rtl/detector_magnitude.sv" "$rtl/symbol_detector.sv" \
    "$here/bank_tb.sv" > "$folder/build.log"
  (cd "$folder" && ./obj/bank_tb)
done
