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

# Sign off the released partition while the partition's ECO and the top on it are built
part stage-signoff signoff-stage SIGNOFF_ARGS=--record > "$logs/stage-signoff.status" &
stage_job=$!
part top-build top-final views stage-eco-frozen stage-eco-src build/top/references.txt > "$logs/top-build.status" &
build_job=$!
wait $stage_job || failed+=(stage-signoff)
wait $build_job || failed+=(top-build)
cat "$logs/stage-signoff.status" "$logs/top-build.status"

# Sign off the partition after its ECO while the partition's own checks run
part stage-eco-signoff signoff-stage-eco SIGNOFF_CORES=8 SIGNOFF_ARGS=--record > "$logs/stage-eco-signoff.status" &
stage_job=$!
part stage-checks stage-checks VT_NETLIST=build/stage/final.v SCAN_NETLIST=build/stage/final.v \
    > "$logs/stage-checks.status" || failed+=(stage-checks)
part stage-eco-vt-share vt-share VT_NETLIST=build/stage_eco/final.v || failed+=(stage-eco-vt-share)
wait $stage_job || failed+=(stage-eco-signoff)
cat "$logs/stage-checks.status" "$logs/stage-eco-signoff.status"

# Sign off the top while its own checks run, then hold the reference file to the references that this
# sign-off took; a failed check is a failure of the run, but the top is still judged, so that its figures
# stand in the record
part top-signoff signoff-top SIGNOFF_CORES=8 SIGNOFF_ARGS=--record > "$logs/top-signoff.status" &
top_job=$!
part top-checks -k top-checks > "$logs/top-checks.status" || failed+=(top-checks)
part top-vt-share vt-share VT_NETLIST=build/top/final.v || failed+=(top-vt-share)
wait $top_job || failed+=(top-signoff)
cat "$logs/top-checks.status" "$logs/top-signoff.status"
part top-references-match top-references-match || failed+=(top-references-match)

# Show the verdicts
grep -h '^SIGNOFF ' "$logs/stage-signoff.log" "$logs/stage-eco-signoff.log" "$logs/top-signoff.log"
echo "signoff: took $(( (SECONDS - start) / 60 )) min"
if [ ${#failed[@]} -gt 0 ]; then
    echo "signoff: failed: ${failed[*]}"
    exit 1
fi
echo "signoff: every level and check passed"
