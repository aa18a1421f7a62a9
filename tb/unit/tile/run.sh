#!/usr/bin/env bash
# Build the tile unit benches with Verilator and run them: the tile bench on the tile cases (or the case folders
# given), then the estimator bench on fresh random vectors. Plusargs after -- go to the tile bench.
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/tile/unit
mkdir -p "$out"

cases=()
while [[ $# -gt 0 && $1 != "--" ]]; do
  cases+=("$1")
  shift
done
[[ ${1:-} == "--" ]] && shift
if [[ ${#cases[@]} -eq 0 ]]; then
  cases=("$root"/tests/cases/tile_*)
fi

build() {
  local top=$1
  shift
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" -Mdir "$out/$top" \
    "$@" > "$out/$top.log" 2>&1 || { tail -20 "$out/$top.log"; exit 1; }
}

build t1_tile_unit_tb "$root"/rtl/common/*.sv "$root"/rtl/tile/*.sv "$root"/tb/models/*.sv \
  "$root"/tb/models/ICGx1_ASAP7_75t_R.sv "$root"/tb/unit/tile/t1_tile_unit_tb.sv
build t1_estimator_unit_tb "$root"/rtl/common/t1_sram_64x28.sv "$root"/rtl/tile/t1_estimator.sv \
  "$root"/rtl/tile/t1_hull_stack.sv "$root"/rtl/tile/t1_record_pool.sv "$root"/tb/models/fakeram7_64x28.sv \
  "$root"/tb/unit/tile/t1_estimator_unit_tb.sv

status=0
for case_dir in "${cases[@]}"; do
  "$out/t1_tile_unit_tb/Vt1_tile_unit_tb" +case="$case_dir" "$@" || status=1
done

python3 "$root"/tb/unit/tile/estimator_vectors.py "$out/estimator" 1 400
"$out/t1_estimator_unit_tb/Vt1_estimator_unit_tb" +vectors="$out/estimator" || status=1
exit $status
