#!/bin/bash
# Four-state reset simulation of both levels

set -u
if [ $# -ne 2 ]; then
    echo "usage: run.sh RTL_DIR WORK_DIR (SIM_RTL holds the simulator command)"
    exit 2
fi
rtl="$1"
work="$2"

# Refuse to start without sources or a simulator
models="sim/fakeram_256x64.v sim/ICGx1_ASAP7_75t_R.v"
for file in tests/fourstate_tb.v $models "$rtl/adf_top.v" "$rtl/adf_stage.v"; do
    if [ ! -f "$file" ]; then
        echo "fourstate: FAIL, missing $file"
        exit 1
    fi
done
if [ -z "${SIM_RTL:-}" ]; then
    echo "fourstate: FAIL, SIM_RTL is not set"
    exit 1
fi
mkdir -p "$work"

# List the bench, the RTL and the models
{
    echo "+incdir+$rtl"
    echo "tests/fourstate_tb.v"
    ls "$rtl"/*.v
    for file in $models; do
        echo "$file"
    done
} > "$work/files.f"

# Simulate from an unknown start, with a time limit
echo "fourstate: simulating the RTL in $rtl"
start=$SECONDS
timeout "${FOURSTATE_TIMEOUT:-600}" $SIM_RTL -f "$work/files.f" > "$work/sim.log" 2>&1
status=$?
grep -E '^(fourstate:|ok|FAIL)' "$work/sim.log"
echo "fourstate: simulation took $((SECONDS - start)) s"
if [ $status -eq 124 ]; then
    echo "fourstate: FAIL, time limit reached"
    exit 1
fi
if [ $status -ne 0 ] || ! grep -q '^FOURSTATE PASS' "$work/sim.log"; then
    grep -iE 'error' "$work/sim.log" | head -10
    echo "fourstate: FAIL, see $work/sim.log"
    exit 1
fi
echo "fourstate: PASS, no control output unknown after reset"
