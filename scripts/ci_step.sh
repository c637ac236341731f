#!/bin/sh
# ============================================================================
# ci_step.sh
# Run one CI step and record its outcome
# ============================================================================

name=$1
shift
out=${CI_OUT:-build/ci}
mkdir -p "$out"
echo "=== $name: $*"
if "$@" > "$out/$name.log" 2>&1; then
    echo "pass $name" >> "$out/steps.txt"
    tail -n 3 "$out/$name.log"
else
    echo "fail $name" >> "$out/steps.txt"
    tail -n 40 "$out/$name.log"
    exit 1
fi
