#!/bin/sh
# ------------------------------------------------------------------
# sim_models.sh    Simulation models of the kit cells in the RTL
# ------------------------------------------------------------------

set -eu

out=${1:?usage: scripts/sim_models.sh OUTPUT_FOLDER}
root=$(cd "$(dirname "$0")/.." && pwd)
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

# Yosys's ABC hangs with a long TMPDIR.
export TMPDIR=/tmp

mkdir -p "$out"
out=$(cd "$out" && pwd)

# Pads and plain cells, from the Liberty functions
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib; write_verilog -noattr $out/sg13g2_io_cells.v"

yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; select sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_and2_1 sg13g2_buf_4; write_verilog -noattr -selected $out/sg13g2_stdcell_cells.v"

# SRAMs, from the kit's own models with FUNCTIONAL defined
for macro in RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist; do
  cp "$kit/sg13g2_sram/verilog/$macro.v" "$out/$macro.v"
done

# File list for the simulator and lint
{
  echo "+define+FUNCTIONAL"
  echo "$out/sg13g2_io_cells.v"
  echo "$out/sg13g2_stdcell_cells.v"
  echo "$root/tb/models/sg13g2_slgcp_1.sv"
  echo "$out/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$out/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  echo "$out/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
} > "$out/models.f"
