#!/usr/bin/env bash
# Lint the top units and run their unit benches: run.sh [seed count]
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/top/unit
seeds=${1:-3}
mkdir -p "$out"

common=("$root"/rtl/common/t1_sync.sv "$root"/rtl/common/t1_reset_sync.sv)
distributor=("$root"/rtl/top/ft_distributor.sv "$root"/rtl/top/ft_coef_skid.sv)
ring=("$root"/rtl/top/ft_ring_node.sv "$root"/rtl/top/ft_config.sv "$root"/rtl/top/ft_status.sv)
status=0

# lint of each unit and of the whole top at every accepted tile count
for unit in ft_distributor ft_ring_node ft_config ft_status; do
  verilator --lint-only -Wall --top-module $unit "${common[@]}" "${distributor[@]}" "${ring[@]}" \
    > "$out/lint_$unit.log" 2>&1 || { echo "LINT FAIL $unit"; tail -5 "$out/lint_$unit.log"; status=1; }
done
for tiles in 6 7 8; do
  verilator --lint-only -Wall -GN_TILES=$tiles --top-module fergana_t1 \
    "$root"/rtl/common/*.sv "$root"/rtl/tile/*.sv "$root"/rtl/top/*.sv "$root"/tb/models/*.sv \
    > "$out/lint_top_$tiles.log" 2>&1 \
    || { echo "LINT FAIL fergana_t1 N_TILES=$tiles"; tail -5 "$out/lint_top_$tiles.log"; status=1; }
done

# benches
build() {
  local name=$1
  shift
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Mdir "$out/$name" "$@" \
    > "$out/$name.log" 2>&1 || { echo "BUILD FAIL $name"; tail -20 "$out/$name.log"; exit 1; }
}

run() {
  local log=$1
  shift
  if timeout 120 "$@" > "$log" 2>&1 && grep -q '^BENCH PASS$' "$log" && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    echo "pass $(basename "$log" .log)"
  else
    echo "FAIL $(basename "$log" .log)"
    grep -m 3 'BENCH FAIL\|%Error' "$log" || tail -3 "$log"
    status=1
  fi
}

build ring --top-module ft_ring_node_tb "$root"/tb/unit/top/ft_ring_node_tb.sv "${ring[@]}" "${common[@]}"
for seed in $(seq 1 "$seeds"); do
  run "$out/ring_seed$seed.log" "$out/ring/Vft_ring_node_tb" +seed=$seed
done

for tiles in 8 7 6; do
  build distributor$tiles -GN_TILES=$tiles --top-module ft_distributor_tb \
    "$root"/tb/unit/top/ft_distributor_tb.sv "${distributor[@]}"
  for test in normal throughput faults reset backlog coding; do
    for seed in $(seq 1 "$seeds"); do
      run "$out/distributor${tiles}_${test}_seed$seed.log" "$out/distributor$tiles/Vft_distributor_tb" +test=$test +seed=$seed
    done
  done
done

grep -h '^FIGURE' "$out"/ring_seed1.log "$out"/distributor8_throughput_seed1.log "$out"/distributor8_backlog_seed1.log
exit $status
