#!/bin/bash
# Scan shift simulation of a stitched netlist

set -u
if [ $# -lt 4 ]; then
    echo "usage: run.sh NETLIST CHAIN_FILE TOP WORK_DIR [MORE_NETLISTS...] (SIM_GATES holds the simulator command, CELL_MODELS the cell models)"
    exit 2
fi
netlist="$1"
chain_file="$2"
top="$3"
work="$4"
shift 4

# Refuse to start without inputs or a simulator
for file in "$netlist" "$chain_file" sim/fakeram_256x64.v "$@"; do
    if [ ! -f "$file" ]; then
        echo "scan: FAIL, missing $file"
        exit 1
    fi
done
if [ -z "${SIM_GATES:-}" ] || [ -z "${CELL_MODELS:-}" ]; then
    echo "scan: FAIL, SIM_GATES or CELL_MODELS is not set"
    exit 1
fi
mkdir -p "$work"

# Trace the chains for their inversion
echo "scan: tracing $chain_file in $netlist"
tclsh scripts/scan/chains.tcl "$netlist" "$chain_file" "$work/scan_chains.vh" "$@" > "$work/chains.log" 2>&1
status=$?
grep -E 'warning|FAIL|chains: [0-9]+ ' "$work/chains.log"
if [ $status -ne 0 ]; then
    grep -v -E 'warning|FAIL|chains:' "$work/chains.log" | tail -3
    echo "scan: FAIL in the chain trace"
    exit 1
fi

# List the bench, the netlists and the cell models
{
    echo "+incdir+$work"
    echo "+define+SCAN_TOP=$top"
    echo "tests/scan_shift_tb.v"
    echo "$netlist"
    for file in "$@"; do
        echo "$file"
    done
    echo "-v sim/fakeram_256x64.v"
    for file in $CELL_MODELS; do
        echo "-v $file"
    done
} > "$work/files.f"

# Shift, with a time limit
echo "scan: simulating $top"
start=$SECONDS
timeout "${SCAN_TIMEOUT:-900}" $SIM_GATES -f "$work/files.f" > "$work/sim.log" 2>&1
status=$?
grep -E '^(scan:|ok|FAIL)' "$work/sim.log"
echo "scan: simulation took $((SECONDS - start)) s"
if [ $status -eq 124 ]; then
    echo "scan: FAIL, time limit reached"
    exit 1
fi
if [ $status -ne 0 ] || ! grep -q '^SCAN PASS' "$work/sim.log"; then
    grep -iE 'error' "$work/sim.log" | head -10
    echo "scan: FAIL, see $work/sim.log"
    exit 1
fi
echo "scan: PASS, every chain shifted"
