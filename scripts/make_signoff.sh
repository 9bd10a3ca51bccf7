#!/bin/bash
# Both levels from the sources to sign-off

cd "$(dirname "$0")/.."
logs=build/signoff_logs
mkdir -p "$logs"
failed=()
start=$SECONDS

# Run one make goal into its own log and report its outcome
part() {
    local name="$1"
    shift
    local begin=$SECONDS
    if make -k "$@" > "$logs/$name.log" 2>&1; then
        echo "signoff: $name passed in $(( (SECONDS - begin) / 60 )) min"
    else
        echo "signoff: $name FAILED after $(( (SECONDS - begin) / 60 )) min (see $logs/$name.log)"
        return 1
    fi
}

# Build the partition and its views
part stage-build stage-final stage-views || failed+=(stage-build)

# Sign off the released partition while the partition's ECO, the top and its two ECOs are built
part stage-signoff signoff-stage SIGNOFF_ARGS=--record > "$logs/stage-signoff.status" &
stage_job=$!
part eco-build top-eco views stage-eco-frozen stage-eco-src build/top_timing/references.txt \
    > "$logs/eco-build.status" &
build_job=$!
wait $stage_job || failed+=(stage-signoff)
wait $build_job || failed+=(eco-build)
cat "$logs/stage-signoff.status" "$logs/eco-build.status"

# Sign off the partition after its ECO while the gate compares its views and judges every copy's budgets
part stage-eco-signoff signoff-stage-eco SIGNOFF_CORES=8 SIGNOFF_ARGS=--record > "$logs/stage-eco-signoff.status" &
stage_job=$!
part stage-eco-gate stage-eco-gate > "$logs/stage-eco-gate.status"
gate=$?
wait $stage_job || failed+=(stage-eco-signoff)
cat "$logs/stage-eco-signoff.status" "$logs/stage-eco-gate.status"

# Sign off the delivered top while the own checks run; a failed gate is a failure of the run, but the top
# is still judged, so that its figures stand in the record
[ $gate -eq 0 ] || failed+=(stage-eco-gate)
part top-eco-signoff signoff-top-eco SIGNOFF_CORES=8 SIGNOFF_ARGS=--record > "$logs/top-eco-signoff.status" &
top_job=$!
part own-checks own-checks VT_NETLIST=build/stage/final.v SCAN_NETLIST=build/stage/final.v \
    > "$logs/own-checks.status" &
own_job=$!
wait $own_job || failed+=(own-checks)
part top-vt-share vt-share VT_NETLIST=build/top_eco/final.v || failed+=(top-vt-share)
part stage-eco-vt-share vt-share VT_NETLIST=build/stage_eco/final.v || failed+=(stage-eco-vt-share)
wait $top_job || failed+=(top-eco-signoff)
cat "$logs/own-checks.status" "$logs/top-eco-signoff.status"

# Sign off the top after its timing ECO while its own checks run, then hold the reference file to the
# references that this sign-off took
part top-timing-signoff signoff-top-timing SIGNOFF_CORES=8 SIGNOFF_ARGS=--record > "$logs/top-timing-signoff.status" &
timing_job=$!
part top-timing-checks -k top-timing-checks > "$logs/top-timing-checks.status" || failed+=(top-timing-checks)
part top-timing-vt-share vt-share VT_NETLIST=build/top_timing/final.v || failed+=(top-timing-vt-share)
wait $timing_job || failed+=(top-timing-signoff)
cat "$logs/top-timing-checks.status" "$logs/top-timing-signoff.status"
part top-timing-references-match top-timing-references-match || failed+=(top-timing-references-match)

# Show the verdicts
grep -h '^SIGNOFF ' "$logs/stage-signoff.log" "$logs/stage-eco-signoff.log" "$logs/top-eco-signoff.log" \
    "$logs/top-timing-signoff.log"
echo "signoff: took $(( (SECONDS - start) / 60 )) min"
if [ ${#failed[@]} -gt 0 ]; then
    echo "signoff: failed: ${failed[*]}"
    exit 1
fi
echo "signoff: every level and check passed"
