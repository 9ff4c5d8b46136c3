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
#
# A step given as &name:target:prerequisites is a sign-off command run,
# which builds nothing. Make builds the target's prerequisites, then the
# run starts in the background beside the steps below. Only one make may
# work in the tree at a time, because the stamp rules write $@.new files
# and copies that a second make would race on. A run is listed after
# every step that builds or changes what it reads.
case $suite in
    test)
        steps=(
            "&front:signoff-front"
            "&mutants:signoff-mutants"
            "&coverage:signoff-coverage"
            "model:model"
            "synthesis:synth"
            "placement:flow-place"
            "&early:early:build/flow/3_place.def"
            "equivalence:equivalence EQUIV_NETLIST=build/flow/place.v"
            "cells-placed:check-cells CELLS_DEF=build/flow/3_place.def"
            "floorplan-placed:check-floorplan CHECK_DEF=build/flow/3_place.def"
            "stage-share:check-stage-share"
            "layout:flow-final"
            "stage-share-final:check-stage-share-final"
            "clock-figures:clock-figures"
            "views:views"
            "&rebuilt:signoff-rebuilt"
            "floorplan:check-floorplan CHECK_DEF=build/flow/final.def"
            "cells-final:check-cells CELLS_DEF=build/flow/final.def"
            "four-state:four-state"
            "reset-output:reset-output"
            "test-enable:test-enable"
            "sram-order:sram-order"
            "mutant-95:mutant-95-proof"
            "scan-shift:scan-shift SCAN_SIM_NETLIST=build/flow/final.v"
            "latency:check-latency"

            # The ECO proof takes eight threads, so it runs before the
            # copies' sign-off runs start beside the steps.
            "eco-layout:eco-final"
            "eco-equivalence:eco-equivalence"

            # Placed derivative and grade
            "two-pass-model:two-pass-model"
            "&two-pass-front:two-pass-signoff-front:two-pass-synth"
            "&two-pass-mutants:two-pass-signoff-mutants:two-pass-synth"
            "two-pass-placement:two-pass-place"
            "&two-pass-early:two-pass-early:two-pass-place"
            "two-pass-equivalence:two-pass-equivalence-placed"
            "two-pass-floorplan:two-pass-check-floorplan-placed"
            "two-pass-reset-output:two-pass-reset-output"
            "&grade-front:grade-signoff-front:grade-synth"
            "grade-placement:grade-place"
            "&grade-early:grade-early:grade-place"
            "grade-reset-output:grade-reset-output"

            # ECO copies
            "eco-model:eco-model"
            "&eco-front:eco-signoff-front:eco-source eco-synth"
            "eco2-model:eco2-model"
            "&eco2-front:eco2-signoff-front:eco2-synth"
            "&eco2-mutants:eco2-signoff-mutants:eco2-synth"
            "eco-taps:eco-tap-figures"
            "eco-floorplan:eco-check-floorplan"
            "eco-share-final:eco-stage-share-final"
            "eco-scan-shift:eco-scan-shift"
            "spare-layout:spare-final"
            "spare-floorplan:spare-check-floorplan"
            "spare-unconstrained:spare-unconstrained"
            "spare-unconstrained-fault:spare-unconstrained-fault"
            "spare-taps:spare-tap-figures"
            "eco2-layout:eco2-layout"
            "eco2-floorplan:eco2-check-floorplan"
            "eco2-scan-shift:eco2-scan-shift"
            "eco2-reset-output:eco2-reset-output"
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
            "reset-output:reset-output"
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
            "eco-reset-output:eco-reset-output"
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
            "eco2-reset-output:eco2-reset-output"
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
            "two-pass-reset-output:two-pass-reset-output"
            "two-pass-test-enable:two-pass-test-enable"
            "two-pass-sram-order:two-pass-sram-order"
            "two-pass-scan-shift:two-pass-scan-shift"
            "two-pass-latency:two-pass-latency"
            "two-pass-mutant-proofs:two-pass-mutant-proofs"
            "two-pass-mutant-12:two-pass-mutant-12-proof"
            "grade-synthesis:grade-synth"
            "grade-layout:grade-final"
            "grade-views:grade-views"
            "grade-equivalence:grade-equivalence"
            "grade-sign-off:grade-signoff-run"
            "grade-model:grade-model"
            "grade-floorplan:grade-check-floorplan"
            "grade-cells-placed:grade-cells-placed"
            "grade-cells-final:grade-cells-final"
            "grade-stage-share:grade-stage-share"
            "grade-share-final:grade-stage-share-final"
            "grade-clock-figures:grade-clock-figures"
            "grade-classes:grade-classes"
            "grade-unconstrained:grade-unconstrained"
            "grade-four-state:grade-four-state"
            "grade-reset-output:grade-reset-output"
            "grade-test-enable:grade-test-enable"
            "grade-sram-order:grade-sram-order"
            "grade-scan-shift:grade-scan-shift"
            "grade-latency:grade-latency"
            "grade-rtl-equivalence:grade-rtl-equivalence"
            "grade-sram-inputs:grade-sram-inputs"
        )
        ;;
    *)
        echo "unknown suite: $suite (test or signoff)"
        exit 2
        ;;
esac

passed=0
failed=0
logs=build/test_logs/$suite
mkdir -p $logs

# Runs in the background get four cores each, because the sign-off
# command would otherwise give every run all of the machine's cores.
signoff_cores=${SIGNOFF_CORES:-4}

# One line a step, and the log's tail after a failure
report() {
    local text
    text=$(printf '%-5s %-24s %5d s  %s' "$1" "$2" "$3" "$4")
    if [ "$1" = FAIL ]; then
        text+=$'\n'$(tail -n 25 "$4" | sed 's/^/      /')
    fi
    printf '%s\n' "$text"
}

# Stopping the command stops its runs
runs=()
trap '[ ${#runs[@]} -eq 0 ] || kill "${runs[@]}" 2> /dev/null; exit 130' INT TERM

for step in "${steps[@]}"; do
    name=${step%%:*}
    target=${step#*:}
    log=$logs/${name#&}.log
    start=$(date +%s)

    # Steps in turn
    if [ "${name:0:1}" != "&" ]; then
        if make $make_flags $target > "$log" 2>&1; then
            verdict=pass
            passed=$((passed + 1))
        else
            verdict=FAIL
            failed=$((failed + 1))
        fi
        report $verdict "$name" $(( $(date +%s) - start )) "$log"
        continue
    fi

    # Sign-off runs beside them
    name=${name#&}
    needs=
    if [ "${target#*:}" != "$target" ]; then
        needs=${target#*:}
        target=${target%%:*}
    fi
    : > "$log"
    if [ -n "$needs" ] && ! make $make_flags $needs >> "$log" 2>&1; then
        command=
    else
        # The command as make would run it, its prerequisites taken as built
        old=
        for need in $needs; do
            old+=" -o $need"
        done
        command=$(make -s -n --no-print-directory $make_flags $old $target 2>> "$log")
    fi
    if [ -z "$command" ]; then
        failed=$((failed + 1))
        report FAIL "$name" $(( $(date +%s) - start )) "$log"
        continue
    fi
    command+=" -j $signoff_cores"
    (
        trap 'kill $run 2> /dev/null' TERM
        echo "$command" >> "$log"
        bash -ec "$command" >> "$log" 2>&1 &
        run=$!
        if wait $run; then
            verdict=pass
        else
            verdict=FAIL
        fi
        report $verdict "$name" $(( $(date +%s) - start )) "$log"
        [ $verdict = pass ]
    ) &
    runs+=($!)
done

for run in "${runs[@]}"; do
    if wait $run; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
