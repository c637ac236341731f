#!/bin/bash
# ============================================================================
# bench_runs.sh
# Bench runs from a list, one plusargs entry a line
# ============================================================================
# Usage: bench_runs.sh SIMULATION LOG_FOLDER PERIOD_NS LIST_FILE
# A run passes when its last line (progress lines aside) is BENCH PASS and no
# line reports BENCH FAIL or a Verilator error, as sign-off judges it.

simulation=$1
out=$2
period=$3
list=$4

[ -x "$simulation" ] || { echo "bench_runs: no simulation at $simulation"; exit 1; }
[ -s "$list" ] || { echo "bench_runs: empty or missing list $list"; exit 1; }
mkdir -p "$out"

failed=0
total=0
count=0
while read -r args; do
    [ -n "$args" ] || continue
    name=$(echo "$args" | tr -d '+' | tr ' =' '_-')
    log=$out/$name.log
    start=$(date +%s%N)
    # shellcheck disable=SC2086
    "$simulation" $args +period_ns="$period" > "$log" 2>&1
    ms=$(( ($(date +%s%N) - start) / 1000000 ))
    total=$((total + ms))
    count=$((count + 1))
    if [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
        printf 'pass  %-60s %6d ms\n' "$args" "$ms"
    else
        printf 'FAIL  %-60s %6d ms  %s\n' "$args" "$ms" "$log"
        failed=$((failed + 1))
    fi
done < "$list"

printf 'total %d ms for %d runs, %d failed\n' "$total" "$count" "$failed"
[ "$failed" -eq 0 ]
