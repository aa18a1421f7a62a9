#!/usr/bin/env bash
# East unit bench: builds the testbench for each tile count and runs it on random cases.
set -euo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
out="${EAST_OUT:-$root/build/east}"
precincts="${EAST_PRECINCTS:-300}"
seeds="${EAST_SEEDS:-1 2 3}"
mkdir -p "$out"

rtl="ft_allocator ft_done_fifo ft_chain_master ft_header_builder ft_header_coder ft_bit_packer ft_byte_funnel
     ft_packet_fifo ft_length_fifo"
sources=""
for module in $rtl; do sources="$sources $root/rtl/top/$module.sv"; done

verilator --lint-only -Wall --top-module ft_allocator $sources
verilator --lint-only -Wall --top-module ft_chain_master $sources
verilator --lint-only -Wall --top-module ft_header_builder $sources

passed=0
failed=0
for tiles in 8 7 6; do
    build="$out/obj_$tiles"
    verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -O2 \
        -GN_TILES=$tiles --top-module tb_east -Mdir "$build" -o tb_east \
        $sources "$root/tb/unit/east/tb_east.sv" > "$build.log" 2>&1 || { cat "$build.log"; exit 1; }
    for seed in $seeds; do
        for ready in 0 1 2; do
            case_file="$out/case_${tiles}_${seed}.hex"
            [ -f "$case_file" ] || python3 "$root/tb/unit/east/east_cases.py" --seed $((seed * 10 + tiles)) \
                --precincts "$precincts" --tiles "$tiles" --out "$case_file" > "$case_file.txt"
            log="$out/run_${tiles}_${seed}_${ready}.log"
            if "$build/tb_east" +case="$case_file" +seed=$seed +ready=$ready > "$log" 2>&1 \
                && grep -q "^1 passed, 0 failed" "$log"; then
                passed=$((passed + 1))
            else
                failed=$((failed + 1))
                echo "FAIL tiles=$tiles seed=$seed ready=$ready ($log)"
                grep -m 5 -i "error\|fail" "$log" || tail -5 "$log"
            fi
            grep "^east:" "$log" | sed "s/^/tiles=$tiles seed=$seed ready=$ready /"
        done
    done
done
# cluster cases of the reference model, coded blocks and all, at the six tiles they are made for
for model_case in workload config_change three_tile edge review cut; do
    case_file="$out/model_$model_case.hex"
    python3 "$root/tb/unit/east/east_cases.py" --model-case $model_case --tiles 6 --out "$case_file" > "$case_file.txt"
    for ready in 0 1 2; do
        log="$out/run_model_${model_case}_${ready}.log"
        if "$out/obj_6/tb_east" +case="$case_file" +seed=5 +ready=$ready > "$log" 2>&1 \
            && grep -q "^1 passed, 0 failed" "$log"; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            echo "FAIL model case $model_case ready=$ready ($log)"
            grep -m 5 -i "error\|fail" "$log" || tail -5 "$log"
        fi
        grep "^east:" "$log" | sed "s/^/$model_case ready=$ready /"
    done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
