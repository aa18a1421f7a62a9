#!/usr/bin/env bash
# Runs make targets as steps in lanes, keeps going after a failure, and ends with the count of passed and failed steps.
# usage: scripts/run_steps.sh [--lane] [NAME=VALUE]... TARGET... [--lane [NAME=VALUE]... TARGET...]...
# Lanes run side by side, and the steps of a lane in turn, each with the NAME=VALUE words before it in its lane.
set -u
cd "$(dirname "$0")/.."

log_dir=${STEPS_DIR:-build/steps}
mkdir -p "$log_dir"
results=$log_dir/results
: > "$results"
begin=$(date +%s)

run_lane() {
    local lane=$1 settings=() word start result report
    shift
    for word in "$@"; do
        if [[ $word == *=* ]]; then
            settings+=("$word")
            continue
        fi
        start=$(date +%s)
        if make --no-print-directory "${settings[@]}" "$word" > "$log_dir/$word.log" 2>&1; then
            result=PASS
        else
            result=FAIL
        fi
        report=$(printf '%-4s %-20s lane %d %5d s, done at %4d s  %s' "$result" "$word" "$lane" \
            $(( $(date +%s) - start )) $(( $(date +%s) - begin )) "$log_dir/$word.log")
        if [ $result = FAIL ]; then
            report+=$'\n'$(tail -n 15 "$log_dir/$word.log" | sed 's/^/     | /')
        fi
        # one write for each step, so that the lanes' lines do not mix
        printf '%s\n' "$report"
        printf '%s %s\n' "$result" "$word" >> "$results"
    done
}

# split the words into lanes
lanes=()
current=""
steps=0
for word in "$@"; do
    if [ "$word" = --lane ]; then
        [ -n "$current" ] && lanes+=("$current")
        current=""
        continue
    fi
    current+="${current:+ }$word"
    [[ $word == *=* ]] || steps=$((steps + 1))
done
[ -n "$current" ] && lanes+=("$current")

for index in "${!lanes[@]}"; do
    # shellcheck disable=SC2086
    run_lane $((index + 1)) ${lanes[$index]} &
done
wait

passed=$(grep -c '^PASS ' "$results")
failed=$(grep -c '^FAIL ' "$results")
[ "$failed" -eq 0 ] || echo "failed: $(sed -n 's/^FAIL //p' "$results" | paste -sd ' ')"
# a lane that ended early leaves steps without a result, and these count as failed
if [ $((passed + failed)) -ne "$steps" ]; then
    echo "$((steps - passed - failed)) steps gave no result"
    failed=$((steps - passed))
fi
echo "$passed passed, $failed failed in $(( $(date +%s) - begin )) s"
[ "$failed" -eq 0 ]
