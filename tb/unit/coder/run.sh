#!/usr/bin/env bash
# Unit run of t1_coder: vectors from the model, the testbench in Verilator, every set at two ready rates.
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/unit/coder
mkdir -p "$out"
sources="tb/unit/coder/t1_coder_tb.sv rtl/tile/t1_coder.sv rtl/tile/t1_modeler.sv rtl/tile/t1_decision_fifo.sv
         rtl/tile/t1_mq_coder.sv rtl/tile/t1_mq_bytes.sv rtl/tile/t1_mq_table.sv rtl/tile/t1_packer.sv"

python3 tb/unit/coder/gen_coder_vectors.py --out "$out/directed" --set directed
python3 tb/unit/coder/gen_coder_vectors.py --out "$out/random" --set random --count "${RANDOM_BLOCKS:-200}" --seed "${SEED:-1}"
python3 tb/unit/coder/gen_coder_vectors.py --out "$out/workload" --set workload --count 60 --seed 2

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module t1_coder_tb \
    -Mdir "$out/obj" -o coder_tb $sources > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

passed=0
failed=0
for set in directed random workload; do
    blocks=$(sed -n 's/^blocks=//p' "$out/$set/summary.txt")
    for ready in 100 55; do
        log="$out/$set-$ready.log"
        "$out/obj/coder_tb" +dir="$out/$set" +blocks="$blocks" +ready_pct="$ready" +seed="${SEED:-1}" > "$log" 2>&1 || true
        grep -E "FIGURE|coder unit" "$log" | sed "s/^/$set ready $ready: /"
        if grep -q "coder unit .*: PASS" "$log"; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            grep -E "ERROR|Assertion|%Error" "$log" | head -5
        fi
    done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
