#!/bin/bash
# runs each continuous-integration step, keeps going after a failure and closes with the count
set -u
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local begin=$(date +%s)
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name passed in $(( $(date +%s) - begin )) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name FAILED in $(( $(date +%s) - begin )) s"
    fi
}

step model make model
step cases make cases-check
step function make function
step place make place
step early make early
step floorplan make check-floorplan
step floorplan-bad make check-floorplan-bad
step scan make scan-check
step scan-bad make scan-check-bad
step fourstate make fourstate
step fourstate-bad make fourstate-bad
step stream-reset make -f tb/tb.mk stream-reset
step stream-reset-bad make -f tb/tb.mk stream-reset-bad

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
