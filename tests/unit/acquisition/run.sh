#!/bin/sh
# ------------------------------------------------------------------
# run.sh    Builds and runs the directed acquisition cases
# ------------------------------------------------------------------

# Usage: tests/unit/acquisition/run.sh [work folder]
# A case named in misses.txt must fail, and one not named must pass.

set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-${WORK:-$root/build/acquisition}}
misses=${MISSES:-$here/misses.txt}

mkdir -p "$out"
out=$(cd "$out" && pwd)

"$root/scripts/sim_models.sh" "$out/models"

# Stimulus and expected frames, which the committed cases must equal
rm -rf "$out/cases"
python3 "$here/acquisition_cases.py" --out "$out/cases" --model > "$out/model.log"
if ! diff -r "$here/cases" "$out/cases" > "$out/cases.diff"; then
  echo "FAIL the committed cases differ from the generator's ($out/cases.diff)"
  exit 1
fi

cd "$root"
${VERILATE:-verilator} --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --timescale 1ns/1ps -j 2 \
  --Mdir "$out/obj" --top-module acquisition_tb -o acquisition_tb \
  -f "$out/models/models.f" \
  rtl/oneonta_pkg.sv $(ls rtl/*.sv | grep -v oneonta_pkg) \
  tests/unit/acquisition/acquisition_tb.sv > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  exit 1
}

# Known misses, one case name and its reason a line
listed=$(grep -v '^[[:space:]]*#' "$misses" | awk 'NF { print $1 }')
failed=0
for name in $listed; do
  if [ ! -f "$out/cases/$name.cfg" ]; then
    echo "FAIL $name: named in $(basename "$misses") but no such case"
    failed=$((failed + 1))
  fi
done

for config in "$out"/cases/*.cfg; do
  name=$(basename "$config" .cfg)

  # Registers start from random values, as they would in silicon.
  "$out/obj/acquisition_tb" +case="$here/cases/$name" \
    +verilator+rand+reset+2 +verilator+seed+${SEED:-1} > "$out/$name.log" 2>&1 || true
  verdict=$(sed -n 's/^VERDICT //p' "$out/$name.log" | tail -n 1)
  reason=${verdict#* }
  known=no
  for miss in $listed; do
    [ "$miss" = "$name" ] && known=yes
  done

  case "$verdict:$known" in
    PASS*:no)
      echo "PASS $name: $reason" ;;
    PASS*:yes)
      echo "FAIL $name: passes ($reason), so it must leave $(basename "$misses")"
      failed=$((failed + 1)) ;;
    FAIL*:yes)
      echo "MISS (listed) $name: $reason" ;;
    FAIL*:no)
      echo "FAIL $name: $reason"
      failed=$((failed + 1)) ;;
    *)
      echo "FAIL $name: no verdict, see $out/$name.log"
      failed=$((failed + 1)) ;;
  esac
done

[ "$failed" -eq 0 ]
