#!/usr/bin/env bash
# Runs each named make target in turn, keeps going after a failure, and ends with the count of passed and failed steps.
# usage: scripts/run_steps.sh TARGET...
set -u
cd "$(dirname "$0")/.."

log_dir=build/steps
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

for target in "$@"; do
    start=$(date +%s)
    if make --no-print-directory "$target" > "$log_dir/$target.log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        failures+=("$target")
    fi
    printf '%-4s %-24s %5d s  %s\n' "$result" "$target" $(( $(date +%s) - start )) "$log_dir/$target.log"
    if [ "$result" = FAIL ]; then
        tail -n 15 "$log_dir/$target.log" | sed 's/^/     | /'
    fi
done

[ $failed -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
