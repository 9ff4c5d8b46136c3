#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_tests.sh   The project's test command, step by step
# ----------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

make_flags=${MAKE_FLAGS:-}
suite=${1:-test}

# Steps as name:target. A step runs even when an earlier one failed, so
# that every result is seen.
case $suite in
    test)
        steps=(
            "model:model"
            "front:signoff-front"
            "mutants:signoff-mutants"
            "coverage:signoff-coverage"
            "synthesis:synth"
            "placement:flow-place"
            "equivalence:equivalence EQUIV_NETLIST=build/flow/place.v"
            "early:early"
            "cells-placed:check-cells CELLS_DEF=build/flow/3_place.def"
            "stage-share:check-stage-share"
            "layout:flow-final"
            "stage-share-final:check-stage-share-final"
            "clock-figures:clock-figures"
            "views:views"
            "rebuilt:signoff-rebuilt"
            "floorplan:check-floorplan CHECK_DEF=build/flow/final.def"
            "cells-final:check-cells CELLS_DEF=build/flow/final.def"
            "four-state:four-state"
            "test-enable:test-enable"
            "sram-order:sram-order"
            "mutant-95:mutant-95-proof"
            "scan-shift:scan-shift SCAN_SIM_NETLIST=build/flow/final.v"
            "latency:check-latency"
            "eco-model:eco-model"
            "eco-front:eco-signoff-front"
            "eco-layout:eco-final"
            "eco-equivalence:eco-equivalence"
            "eco-taps:eco-tap-figures"
            "eco-floorplan:eco-check-floorplan"
            "eco-share-final:eco-stage-share-final"
            "eco-scan-shift:eco-scan-shift"
            "spare-layout:spare-final"
            "spare-floorplan:spare-check-floorplan"
            "spare-unconstrained:spare-unconstrained"
            "spare-unconstrained-fault:spare-unconstrained-fault"
            "spare-taps:spare-tap-figures"
            "eco2-model:eco2-model"
            "eco2-front:eco2-signoff-front"
            "eco2-mutants:eco2-signoff-mutants"
            "eco2-layout:eco2-layout"
            "eco2-floorplan:eco2-check-floorplan"
            "eco2-scan-shift:eco2-scan-shift"
            "two-pass-model:two-pass-model"
            "two-pass-front:two-pass-signoff-front"
            "two-pass-mutants:two-pass-signoff-mutants"
            "two-pass-placement:two-pass-place"
            "two-pass-equivalence:two-pass-equivalence-placed"
            "two-pass-early:two-pass-early"
            "two-pass-floorplan:two-pass-check-floorplan-placed"
        )
        ;;
    signoff)
        steps=(
            "synthesis:synth"
            "layout:flow-final"
            "views:views"
            "equivalence:equivalence EQUIV_NETLIST=build/flow/final.v"
            "sign-off:signoff-run"
            "floorplan:check-floorplan CHECK_DEF=build/flow/final.def"
            "cells-placed:check-cells CELLS_DEF=build/flow/3_place.def"
            "cells-final:check-cells CELLS_DEF=build/flow/final.def"
            "stage-share:check-stage-share"
            "stage-share-final:check-stage-share-final"
            "clock-figures:clock-figures"
            "classes:report-classes"
            "hold-loss:report-hold-loss"
            "four-state:four-state"
            "test-enable:test-enable"
            "sram-order:sram-order"
            "mutant-95:mutant-95-proof"
            "mutant-12:mutant-12-proof"
            "scan-shift:scan-shift SCAN_SIM_NETLIST=build/flow/final.v"
            "latency:check-latency"
            "eco-synthesis:eco-synth"
            "eco-layout:eco-final"
            "eco-views:eco-views"
            "eco-equivalence:eco-equivalence"
            "eco-sign-off:eco-signoff-run"
            "eco-model:eco-model"
            "eco-floorplan:eco-check-floorplan"
            "eco-cells-placed:eco-check-cells-placed"
            "eco-cells-final:eco-check-cells-final"
            "eco-stage-share:eco-stage-share"
            "eco-share-final:eco-stage-share-final"
            "eco-clock-figures:eco-clock-figures"
            "eco-taps:eco-tap-figures"
            "eco-classes:eco-classes"
            "eco-four-state:eco-four-state"
            "eco-test-enable:eco-test-enable"
            "eco-sram-order:eco-sram-order"
            "eco-scan-shift:eco-scan-shift"
            "eco-latency:eco-latency"
            "eco-mutants:eco-signoff-mutants"
            "spare-layout:spare-final"
            "spare-views:spare-views"
            "spare-equivalence:spare-equivalence"
            "spare-sign-off:spare-signoff-run"
            "spare-floorplan:spare-check-floorplan"
            "spare-floorplan-faults:spare-floorplan-faults"
            "spare-cells-placed:spare-check-cells-placed"
            "spare-cells-final:spare-check-cells-final"
            "spare-stage-share:spare-stage-share"
            "spare-share-final:spare-stage-share-final"
            "spare-clock-figures:spare-clock-figures"
            "spare-unconstrained:spare-unconstrained"
            "spare-unconstrained-fault:spare-unconstrained-fault"
            "spare-scan-shift:spare-scan-shift"
            "eco2-synthesis:eco2-synth"
            "eco2-layout:eco2-final"
            "eco2-views:eco2-views"
            "eco2-equivalence:eco2-equivalence"
            "eco2-sign-off:eco2-signoff-run"
            "eco2-model:eco2-model"
            "eco2-floorplan:eco2-check-floorplan"
            "eco2-cells-final:eco2-check-cells"
            "eco2-share-final:eco2-stage-share-final"
            "eco2-clock-figures:eco2-clock-figures"
            "eco2-figures:eco2-figures"
            "eco2-unconstrained:eco2-unconstrained"
            "eco2-four-state:eco2-four-state"
            "eco2-test-enable:eco2-test-enable"
            "eco2-sram-order:eco2-sram-order"
            "eco2-scan-shift:eco2-scan-shift"
            "eco2-latency:eco2-latency"
            "two-pass-synthesis:two-pass-synth"
            "two-pass-layout:two-pass-final"
            "two-pass-views:two-pass-views"
            "two-pass-equivalence:two-pass-equivalence"
            "two-pass-sign-off:two-pass-signoff-run"
            "two-pass-model:two-pass-model"
            "two-pass-floorplan:two-pass-check-floorplan"
            "two-pass-cells-placed:two-pass-cells-placed"
            "two-pass-cells-final:two-pass-cells-final"
            "two-pass-stage-share:two-pass-stage-share"
            "two-pass-share-final:two-pass-stage-share-final"
            "two-pass-clock-figures:two-pass-clock-figures"
            "two-pass-classes:two-pass-classes"
            "two-pass-four-state:two-pass-four-state"
            "two-pass-test-enable:two-pass-test-enable"
            "two-pass-sram-order:two-pass-sram-order"
            "two-pass-scan-shift:two-pass-scan-shift"
            "two-pass-latency:two-pass-latency"
            "two-pass-mutant-proofs:two-pass-mutant-proofs"
            "two-pass-mutant-12:two-pass-mutant-12-proof"
        )
        ;;
    *)
        echo "unknown suite: $suite (test or signoff)"
        exit 2
        ;;
esac

passed=0
failed=0
mkdir -p build/test_logs/$suite
for step in "${steps[@]}"; do
    name=${step%%:*}
    target=${step#*:}
    log=build/test_logs/$suite/$name.log
    start=$(date +%s)
    if make $make_flags $target > "$log" 2>&1; then
        verdict=pass
        passed=$((passed + 1))
    else
        verdict=FAIL
        failed=$((failed + 1))
    fi
    printf '%-5s %-24s %5d s  %s\n' "$verdict" "$name" $(( $(date +%s) - start )) "$log"
    if [ "$verdict" = FAIL ]; then
        tail -n 25 "$log" | sed 's/^/      /'
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
