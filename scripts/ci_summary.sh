#!/bin/sh
# ============================================================================
# ci_summary.sh
# Count the CI steps and print the closing line
# ============================================================================

steps=$1
if [ ! -s "$steps" ]; then
    echo "ci: no step recorded"
    echo "0 passed, 1 failed"
    exit 1
fi
passed=$(grep -c '^pass ' "$steps")
failed=$(grep -c '^fail ' "$steps")
grep '^fail ' "$steps"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
