#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_tests.sh   The project's test command, step by step
# ----------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

make_flags=${MAKE_FLAGS:-}
steps=(
    "model:model"
    "front:signoff-front"
    "mutants:signoff-mutants"
    "synthesis:synth"
    "placement:flow-place"
    "equivalence:equivalence EQUIV_NETLIST=build/flow/place.v"
    "early:early"
    "floorplan:check-floorplan"
    "four-state:four-state"
    "stage-share:check-stage-share"
    "scan-shift:scan-shift"
)

passed=0
failed=0
mkdir -p build/test_logs
for step in "${steps[@]}"; do
    name=${step%%:*}
    target=${step#*:}
    log=build/test_logs/$name.log
    start=$(date +%s)
    if make $make_flags $target > "$log" 2>&1; then
        verdict=pass
        passed=$((passed + 1))
    else
        verdict=FAIL
        failed=$((failed + 1))
    fi
    printf '%-5s %-12s %5d s  %s\n' "$verdict" "$name" $(( $(date +%s) - start )) "$log"
    if [ "$verdict" = FAIL ]; then
        tail -n 25 "$log" | sed 's/^/      /'
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
