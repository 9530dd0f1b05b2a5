#!/bin/sh
# ------------------------------------------------------------------
# run.sh    Builds and runs the pad-level register and BIST test
# ------------------------------------------------------------------

set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/sys/unit}

"$root/scripts/sim_models.sh" "$out/models"

cd "$root"
${VERILATE:-verilator} --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --timescale 1ns/1ps -j 4 \
  --Mdir "$out/obj" --top-module oneonta_sys_tb \
  -f "$out/models/models.f" \
  rtl/oneonta_pkg.sv $(ls rtl/*.sv | grep -v oneonta_pkg) \
  tests/unit/sys/oneonta_sys_tb.sv

# Registers start from random values, as they would in silicon.
"$out/obj/Voneonta_sys_tb" +verilator+rand+reset+2 +verilator+seed+${SEED:-1}
