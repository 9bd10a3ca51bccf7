#!/bin/bash
# Integration checks run on every landing

cd "$(dirname "$0")/.."
log_dir=build/ci
mkdir -p "$log_dir"
rm -f "$log_dir"/*.log

# Share the machine
# A sign-off step is held to the cores given here by its -j, and every other step is counted at the
# processor time it was seen to take. Steps start in the order listed, and a ready step that does not
# fit holds back those below it, so the stage's early run is not kept waiting by shorter steps.
ci_cores=${CI_CORES:-10}

# Add a step: name, cores, steps that must pass, steps that must only have ended, command
names=()
declare -A cores needs after command shown
add() {
    names+=("$1")
    cores[$1]=$2
    needs[$1]=${3//,/ }
    after[$1]=${4//,/ }
    command[$1]=$(printf '%q ' "${@:5}")
    shown[$1]="${*:5}"
}

# Add a sign-off run on the step's cores
add_signoff() {
    add "$1" "$2" "$3" "" signoff_step "$1" "${@:4}"
    shown[$1]="signoff run ${*:4} -j $2"
}

# Require a sign-off verdict line that is not a failure
signoff_step() {
    local name="$1"
    shift
    signoff run "$@" -j "${cores[$name]}" || return 1
    grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log_dir/$name.log"
}

# List the steps
# The top's function checks take longest, and the stage's early run has the longest chain.
# The gate and its cases both write the placed netlist, so the cases run first and the gate writes it last.
add_signoff stage-function 3 "" signoff/adf_stage.toml --only "${STAGE_FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}"
add stage-eco-source 1 "" "" make stage-eco-src
add_signoff top-function 4 stage-eco-source signoff/adf_top.toml --only "${TOP_FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}"
add_signoff stage-eco-function 3 stage-eco-source signoff/adf_stage_eco.toml --only "${STAGE_ECO_FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}"
add stage-synthesis 2 "" "" make synth-stage
add stage-placement 2 stage-synthesis "" make stage-place
add stage-placement-gate-cases 2 stage-placement "" make stage-place-checks-cases
add stage-placement-gate 2 stage-placement stage-placement-gate-cases make stage-place-checks
add stage-floorplan-check 1 stage-placement "" make stage-check
add stage-floorplan-check-cases 1 stage-placement "" make stage-check-cases
add stage-equivalence 3 stage-synthesis,stage-placement-gate "" make equiv-stage EQ_NETLIST=build/stage/9_repair.v
add stage-scan-shift 2 stage-placement-gate "" make scan-shift
add stage-vt-share 1 stage-placement-gate "" make vt-share
add_signoff stage-early 3 stage-placement signoff/adf_stage.toml --early build/stage/9_repair.def
add top-synthesis 2 "" "" make synth-top
add_signoff top-early 2 top-synthesis,stage-eco-source signoff/adf_top.toml --early build/syn/adf_top/synth.v
add bench-widths 3 "" "" make bench-widths
add four-state 2 "" "" make fourstate

# Stop the running steps on an interrupt
declare -A state started running
kill_tree() {
    local child
    for child in $(pgrep -P "$1"); do
        kill_tree "$child"
    done
    kill "$1" 2>/dev/null
}
stop() {
    local pid
    for pid in "${!running[@]}"; do
        kill_tree "$pid"
    done
    echo "ci: stopped"
    exit 130
}
trap stop INT TERM

# Count a step's result and print it with its time
passed=0
failed=0
finish() {
    local name="$1" status="$2" reason="$3"
    local seconds=$((SECONDS - ${started[$name]:-$SECONDS}))
    local cpu
    cpu=$(sed -n 's/^ci: processor time \([0-9]*\) s user, \([0-9]*\) s system.*/\1 + \2/p' "$log_dir/$name.log" 2>/dev/null | tail -1)
    [ -z "$cpu" ] || cpu=$((cpu))
    if [ "$status" -eq 0 ]; then
        state[$name]=passed
        passed=$((passed + 1))
        echo "=== $name passed in $seconds s${cpu:+ (${cpu} s processor time)}"
    else
        state[$name]=failed
        failed=$((failed + 1))
        if [ -n "$reason" ]; then
            echo "=== $name FAILED, $reason"
        else
            echo "=== $name FAILED after $seconds s, log in $log_dir/$name.log"
            tail -15 "$log_dir/$name.log" | sed 's/^/    /'
        fi
    fi
}

# Start a step in the background with its own log
# The time keyword counts the processor time of every process the step waited for.
used=0
launch() {
    local name="$1"
    echo "=== $name: ${shown[$name]}"
    (
        TIMEFORMAT="ci: processor time %0U s user, %0S s system, %0R s elapsed"
        time eval "${command[$name]}"
    ) > "$log_dir/$name.log" 2>&1 < /dev/null &
    running[$!]=$name
    started[$name]=$SECONDS
    state[$name]=running
    used=$((used + cores[$name]))
}

# Start the ready steps in the order listed while their cores fit
# A step that finds the machine idle starts even when it asks for more than the total.
schedule() {
    local name need ready blocked
    for name in "${names[@]}"; do
        [ -z "${state[$name]}" ] || continue
        ready=1
        blocked=""
        for need in ${needs[$name]}; do
            case "${state[$need]}" in
                passed) ;;
                failed) blocked="$need" ;;
                *) ready=0 ;;
            esac
        done
        for need in ${after[$name]}; do
            case "${state[$need]}" in
                passed | failed) ;;
                *) ready=0 ;;
            esac
        done
        if [ -n "$blocked" ] && [ "$ready" -eq 1 ]; then
            started[$name]=$SECONDS
            echo "not run: $blocked failed" > "$log_dir/$name.log"
            finish "$name" 1 "not run because $blocked failed"
            continue
        fi
        [ "$ready" -eq 1 ] || continue
        if [ "$used" -gt 0 ] && [ $((used + cores[$name])) -gt "$ci_cores" ]; then
            break
        fi
        launch "$name"
    done
}

# Run until every step has ended
echo "ci: ${#names[@]} steps on at most $ci_cores cores"
schedule
while [ "${#running[@]}" -gt 0 ]; do
    wait -n -p pid "${!running[@]}"
    status=$?
    name=${running[$pid]}
    unset "running[$pid]"
    used=$((used - cores[$name]))
    finish "$name" "$status"
    schedule
done

# Report in the order listed
for name in "${names[@]}"; do
    [ -n "${state[$name]}" ] || finish "$name" 1 "never started"
done
for name in "${names[@]}"; do
    [ "${state[$name]}" = failed ] && echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
