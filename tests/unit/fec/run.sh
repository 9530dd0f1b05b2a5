#!/bin/sh
# ------------------------------------------------------------------
# run.sh    Build and run the decoding and frame storage benches
# ------------------------------------------------------------------

set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/fec}
seed=${SEED:-1}
rtl=${RTL:-$root/rtl}
bench=$root/tests/unit/fec

mkdir -p "$build"

# Deinterleaver and decoder
${VERILATE:-verilator} --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -Mdir "$build/obj_decoder" --top-module tb_decoder \
  "$rtl/oneonta_pkg.sv" "$rtl/deinterleaver.sv" \
  "$rtl/viterbi_acs.sv" "$rtl/viterbi_best.sv" "$rtl/viterbi_channel.sv" \
  "$rtl/viterbi_decoder.sv" "$bench/tb_decoder.sv" > "$build/decoder_build.log" 2>&1
"$build/obj_decoder/Vtb_decoder" +seed=$seed | tee "$build/decoder.log"

# Back end and frame store
${VERILATE:-verilator} --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -Mdir "$build/obj_frame" --top-module tb_frame \
  "$rtl/oneonta_pkg.sv" "$rtl/frame_backend.sv" "$rtl/store_channel.sv" \
  "$rtl/frame_store.sv" "$bench/tb_frame.sv" > "$build/frame_build.log" 2>&1
"$build/obj_frame/Vtb_frame" +seed=$seed | tee "$build/frame.log"

# PHRs around a back-end reset
${VERILATE:-verilator} --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -Mdir "$build/obj_backend_reset" --top-module tb_backend_reset \
  "$rtl/oneonta_pkg.sv" "$rtl/frame_backend.sv" "$rtl/store_channel.sv" \
  "$rtl/frame_store.sv" "$bench/tb_backend_reset.sv" > "$build/backend_reset_build.log" 2>&1
"$build/obj_backend_reset/Vtb_backend_reset" +seed=$seed | tee "$build/backend_reset.log"

# Frames held in the store until the host takes them
${VERILATE:-verilator} --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -Mdir "$build/obj_frame_hold" --top-module tb_frame_hold \
  "$rtl/oneonta_pkg.sv" "$rtl/store_channel.sv" "$rtl/frame_store.sv" \
  "$rtl/host_interface.sv" "$bench/tb_frame_hold.sv" > "$build/frame_hold_build.log" 2>&1
"$build/obj_frame_hold/Vtb_frame_hold" +seed=$seed | tee "$build/frame_hold.log"

grep -q "^PASS tb_decoder" "$build/decoder.log"
grep -q "^PASS tb_frame" "$build/frame.log"
grep -q "^PASS tb_backend_reset" "$build/backend_reset.log"
grep -q "^PASS tb_frame_hold" "$build/frame_hold.log"
