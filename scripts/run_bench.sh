#!/usr/bin/env bash
# Builds the top and tile testbenches with Verilator as the sign-off command does and runs every listed run.
# usage: scripts/run_bench.sh [top|top_x8|top_x8_1g|top_x8_1g_lp|top_x8_1g_segmark|top_x8_1g_repair|tile|tile_1g|tile_1g_lp|
#        tile_1g_segmark|tile_1g_repair]...
# The segmark and repair levels run the patched copy of the sources (make VARIANT=x8_1g_segmark eco-source,
# make VARIANT=x8_1g_repair eco-source).
# BENCH_ASSERT=1 also checks the RTL's concurrent assertions, which the sign-off's build leaves out.
# BENCH_ROOT runs the benches of another copy of the sources, and BENCH_OUT names the output folder.
# BENCH_FILES names a file that lists the design's files in place of the design description's, and
# BENCH_TIMEOUT the seconds a run may take (600); BENCH_INCLUDES adds include options.
# BENCH_RUNS names a file of plusarg sets, one run a line, in place of the design description's runs.
set -uo pipefail
cd "${BENCH_ROOT:-$(dirname "$0")/..}"

if [ -n "${BENCH_RUNS:-}" ] && [ ! -s "$BENCH_RUNS" ]; then
    echo "BENCH_RUNS names $BENCH_RUNS, which is missing or empty"
    exit 2
fi

levels=("$@")
[ ${#levels[@]} -eq 0 ] && levels=(top tile)
out=${BENCH_OUT:-build/bench}
assert_flag=()
[ "${BENCH_ASSERT:-0}" = 1 ] && assert_flag=(--assert)
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
# a file list of netlists brings its own cell models
[ -n "${BENCH_FILES:-}" ] && cells=
failed=0
total_cpu=0

# the design description's defines, as -DNAME=VALUE
design_defines() {
    python3 -c 'import json, sys; d = json.load(open(sys.argv[1])).get("defines") or {}; print(" ".join("-D" + (f"{k}={v}" if isinstance(d, dict) else k) for k, v in (d.items() if isinstance(d, dict) else ((x, None) for x in d))))' "$1"
}

# the core clock's period in ns, as the design description gives it
core_period() {
    python3 -c 'import json, sys; print(*[c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "core_clk"])' "$1"
}

design_files() {
    [ -n "${BENCH_FILES:-}" ] && { cat "$BENCH_FILES"; return; }
    python3 -c 'import glob, json, sys; print(" ".join(f for p in json.load(open(sys.argv[1]))["files"] for f in sorted(glob.glob(p))))' "$1"
}

# The verdict as the sign-off command reads it: the bench's last line before Verilator's closing lines
verdict() {
    python3 - "$1" "$2" <<'PY'
import re, sys
text = open(sys.argv[1], errors="replace").read()
code = int(sys.argv[2])
body = re.split(r"^- (?:.*: Verilog \$finish|S i m u l a t i o n)", text, maxsplit=1, flags=re.M)[0]
lines = [l.strip() for l in body.split("\n") if l.strip() and not re.match(r"FIGURE |- (Verilator|S i m|.*: Verilog )", l)]
if "BENCH FAIL" in text:
    print(re.search("BENCH FAIL.*", text)[0])
elif re.search(r"%(Error|Fatal)", text) or code:
    print(f"exit {code}: " + (re.search(r"%(Error|Fatal).*", text) or ["no verdict"])[0])
elif lines[-1:] != ["BENCH PASS"]:
    print("last line: " + (lines[-1] if lines else "(none)"))
else:
    print("BENCH PASS")
PY
}

for level in "${levels[@]}"; do
    benches=tb
    case $level in
        top) design=designs/fergana_t1.json bench=tb/fergana_t1_tb.sv top=fergana_t1_tb  ;;
        top_x8) design=designs/fergana_t1_x8.json bench=tb/fergana_t1_tb.sv top=fergana_t1_tb  ;;
        top_x8_1g) design=designs/fergana_t1_x8_1g.json bench=tb/fergana_t1_tb.sv top=fergana_t1_tb  ;;
        top_x8_1g_lp) design=designs/fergana_t1_x8_1g_lp.json bench=tb/fergana_t1_tb.sv top=fergana_t1_tb  ;;
        tile) design=designs/t1_tile.json bench=tb/t1_tile_tb.sv top=t1_tile_tb  ;;
        tile_1g) design=designs/t1_tile_1g.json bench=tb/t1_tile_tb.sv top=t1_tile_tb  ;;
        tile_1g_lp) design=designs/t1_tile_1g_lp.json bench=tb/t1_tile_tb.sv top=t1_tile_tb  ;;
        top_x8_1g_segmark) design=designs/fergana_t1_x8_1g_segmark.json top=fergana_t1_tb
                           benches=build/x8_1g_segmark/source/tb bench=$benches/fergana_t1_tb.sv ;;
        tile_1g_segmark) design=designs/t1_tile_1g_segmark.json top=t1_tile_tb
                         benches=build/x8_1g_segmark/source/tb bench=$benches/t1_tile_tb.sv ;;
        top_x8_1g_repair) design=designs/fergana_t1_x8_1g_repair.json top=fergana_t1_tb
                          benches=build/x8_1g_repair/source/tb bench=$benches/fergana_t1_tb.sv ;;
        tile_1g_repair) design=designs/t1_tile_1g_repair.json top=t1_tile_tb
                        benches=build/x8_1g_repair/source/tb bench=$benches/t1_tile_tb.sv ;;
        *) echo "unknown level $level"; exit 2 ;;
    esac
    period=$(core_period "$design")
    if ! [[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
        echo "$level: no single core_clk period_ns in $design"
        failed=1
        continue
    fi
    folder=$out/$level
    mkdir -p "$folder"

    # build
    start=$(date +%s)
    if ! verilator --cc --main --exe --timing "${assert_flag[@]}" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
            -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
            --top-module "$top" --prefix Vbench -o bench --Mdir "$folder/obj" -I"$benches" ${BENCH_INCLUDES:-} \
            $(design_defines "$design") $(for f in $(design_files "$design"); do dirname "$f"; done | sort -u | sed 's/^/-I/') \
            $(design_files "$design") "$benches"/models/*.sv $cells "$bench" > "$folder/build.log" 2>&1 ||
       ! make -s -C "$folder/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$folder/compile.log" 2>&1; then
        echo "$level: the bench does not build, see $folder/build.log and compile.log"
        grep -m3 '%Error' "$folder/build.log"
        failed=1
        continue
    fi
    echo "$level: built in $(( $(date +%s) - start )) s"

    # runs, one plusarg set each, as the design description lists them
    index=0
    level_seconds=0
    while read -r line; do
        [ -z "$line" ] && continue
        index=$((index + 1))
        log=$folder/run$index.log
        start=$(date +%s.%N)
        # shellcheck disable=SC2086
        timeout "${BENCH_TIMEOUT:-600}" "$folder/obj/bench" +verilator+seed+1 $line +period_ns=$period > "$log" 2>&1
        code=$?
        seconds=$(echo "$(date +%s.%N) - $start" | bc)
        total_cpu=$(echo "$total_cpu + $seconds" | bc)
        level_seconds=$(echo "$level_seconds + $seconds" | bc)
        result=$(verdict "$log" $code)
        [ "$result" = "BENCH PASS" ] || failed=1
        figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
        printf '%-5s %-60s %6.1f s  %s  %s\n' "$level" "$line" "$seconds" "$result" "$figures"
    done < <(if [ -n "${BENCH_RUNS:-}" ]; then cat "$BENCH_RUNS"; else
             python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design"; fi)
    printf '%s: %d runs took %.1f s together\n' "$level" "$index" "$level_seconds"
done

printf 'all runs took %.1f s\n' "$total_cpu"
exit $failed
