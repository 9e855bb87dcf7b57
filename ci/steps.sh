#!/usr/bin/env bash
# Continuous integration steps

set -u
results=build/ci/results
logs=build/ci/logs
rm -rf "$results"
mkdir -p "$results" "$logs"

function_steps="signoff-sched_top check-scripts"
layout_steps="flow equivalence equivalence-bad tile-check flow-stops early-sched_tile views early-sched_top"
shared_steps="signoff-sched_tile"

# Run one step through make, unless a step that it needs has not passed
run_step() {
    local step=$1
    local needs=${2:-}
    if [ -n "$needs" ] && [ "$(cut -d' ' -f1 "$results/$needs" 2>/dev/null)" != passed ]; then
        echo "failed 0 not run, because $needs did not pass" > "$results/$step"
        echo "ci: $step not run, because $needs did not pass"
        return
    fi
    echo "ci: $step started"
    touch "$results/$step.running"
    local start=$SECONDS
    make --no-print-directory "ci-$step" > "$logs/$step.log" 2>&1
    local status=$?
    local seconds=$((SECONDS - start))
    rm -f "$results/$step.running"

    # Print the verdicts of the step in one piece, so that the other lane's lines stay apart
    local digest
    digest=$(grep -aE '^(PASS|FAIL|N/A) +[a-z]|^SIGNOFF |^(ci|check-scripts|equivalence|flow stops):' "$logs/$step.log" | head -n 20)
    if [ -z "$digest" ]; then
        digest=$(tail -n 3 "$logs/$step.log")
    fi
    digest=$(echo "$digest" | cut -c1-240 | sed 's/^/    /')
    if [ $status -eq 0 ]; then
        echo "passed $seconds" > "$results/$step"
        printf 'ci: %s passed in %d s\n%s\n' "$step" $seconds "$digest"
    else
        echo "failed $seconds" > "$results/$step"
        printf 'ci: %s failed in %d s (log %s), last lines:\n%s\n' "$step" $seconds "$logs/$step.log" \
            "$(tail -n 25 "$logs/$step.log" | sed 's/^/    /')"
    fi
}

# Run the steps that no lane owns in whichever lane ends first, claiming each by an atomic mkdir
take_shared_steps() {
    local step
    for step in $shared_steps; do
        if mkdir "$results/$step.claimed" 2> /dev/null; then
            run_step "$step"
        fi
    done
}

# Check the tools first
start_all=$SECONDS
run_step tools

# Run the function and the layout in two lanes side by side
(
    for step in $function_steps; do
        run_step "$step"
    done
    take_shared_steps
) &
function_lane=$!
(
    run_step flow
    run_step equivalence flow
    run_step equivalence-bad flow
    run_step tile-check flow
    run_step flow-stops flow
    run_step early-sched_tile flow
    run_step views flow
    run_step early-sched_top views
    take_shared_steps
) &
layout_lane=$!

# Report the running steps every two minutes until both lanes end
(
    last=$SECONDS
    while [ ! -f "$results/done" ]; do
        sleep 5
        if [ $((SECONDS - last)) -ge 120 ]; then
            running=$(cd "$results" && ls -- *.running 2>/dev/null | sed 's/\.running$//' | xargs)
            echo "ci: $((SECONDS - start_all)) s, running: ${running:-nothing}"
            last=$SECONDS
        fi
    done
) &
heartbeat=$!

wait $function_lane $layout_lane
touch "$results/done"
wait $heartbeat

# List the results
passed=0
failed=0
echo "ci: results after $((SECONDS - start_all)) s"
for step in tools $function_steps $layout_steps $shared_steps; do
    if [ -f "$results/$step" ]; then
        read -r verdict seconds note < "$results/$step"
    else
        verdict=failed
        seconds=0
        note="left no result"
    fi
    printf '    %-18s %-7s %5d s %s\n' "$step" "$verdict" "$seconds" "${note:-}"
    note=
    if [ "$verdict" = passed ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
