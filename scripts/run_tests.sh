#!/usr/bin/env bash
# Runs the project's test steps in order, each as a make target with its own log,
# and ends with the line "N passed, N failed". A step that cannot run fails.
set -u
cd "$(dirname "$0")/.."

logs=build/tests
mkdir -p "$logs"
passed=0
failed=0
failed_steps=()

steps=("$@")
background=()
if [ ${#steps[@]} -eq 0 ]; then
    # sign-off's function checks read the sources alone and start no flow stage, so they run beside the rest
    background=(function)
    steps=(model-test model-test-fails cases-current reset-x reset-x-fails place early check-floorplan
        check-floorplan-fails gds check-final spare-map spare-map-fails feed-points-current clock-insertion clock-insertion-fails gds-layers gds-layers-fails views views-fails chip-views chip-views-fails layout-signoff equiv equiv-fails scan-shift scan-shift-fails
        gating-mutants compare-release compare-release-fails gate-open gate-open-fails settings-mutants settings-mutants-fails
        magnitude-mutants magnitude-mutants-fails)
fi

report() {
    local step=$1 status=$2 seconds=$3 where=${4:-} result
    if [ "$status" -eq 0 ]; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        failed_steps+=("$step")
    fi
    echo "$result $step ($seconds s$where, log $logs/$step.log)"
    if [ "$result" = FAIL ]; then
        tail -n 25 "$logs/$step.log" | sed 's/^/    /'
    fi
}

declare -A background_pid background_start
for step in "${background[@]}"; do
    background_start[$step]=$(date +%s)
    make --no-print-directory "$step" > "$logs/$step.log" 2>&1 &
    background_pid[$step]=$!
done

for step in "${steps[@]}"; do
    start=$(date +%s)
    make --no-print-directory "$step" > "$logs/$step.log" 2>&1
    report "$step" $? $(( $(date +%s) - start ))
done

for step in "${background[@]}"; do
    wait "${background_pid[$step]}"
    status=$?
    report "$step" $status $(( $(date +%s) - background_start[$step] )) " beside the other steps"
done

if [ $failed -ne 0 ]; then
    echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
