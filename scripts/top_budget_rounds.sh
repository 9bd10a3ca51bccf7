#!/bin/bash
# Budget rounds on the routed top (flow/top.mk, 12_eco): finish the layout, list the changes in flat
# timing under the top's own references of that layout, apply them and route again, until a round lists
# none or the rounds run out. The layout tool can
# end a failed script with status 0, so each step is judged by the file or line that it must write.

set -u
top_dir="$TOP_DIR"
eco_dir="$top_dir/eco"
rounds="$TOP_ECO_ROUNDS"
from="$top_dir/12_route.odb"
rm -rf "$eco_dir"

fail() {
    echo "budget rounds: FAILED, $1"
    exit 1
}

for round in $(seq 1 "$rounds"); do
    dir="$eco_dir/round$round"
    mkdir -p "$dir"
    cp "$from" "$dir/12_eco.odb"

    # finish the layout as it stands, for its netlist and parasitics
    TOP_DIR="$dir" $PNR flow/top/13_final.tcl > "$dir/13_final.log" 2>&1
    test -f "$dir/final.spef" || fail "round $round: the final step wrote no parasitics (see $dir/13_final.log)"

    # the references of this round's layout, as the top's sign-off would take them, held in a copy of the
    # constraints at the slow corner's registers for the flat session, which holds both corners
    scripts/flat/top_references.sh "$dir" "$dir/final.def" > "$dir/references.log" 2>&1 \
        || fail "round $round: no references (see $dir/references.log)"
    tclsh scripts/flat/held_references.tcl "$TOP_SDC" "$dir/references.txt" func SS "$dir/held.sdc" \
        | sed "s/^/round $round: /"
    test -f "$dir/held.sdc" || fail "round $round: the references were not held"

    # list the top registers whose input-port hold misses at the fast corner, under that corner's reference
    # and under the flat pick
    TOP_NETLIST="$dir/final.v" TOP_SPEF="$dir/final.spef" FLAT_CORNER=ff FLAT_REFERENCES="$dir/references.txt" \
        FLAT_DIR="$dir" PORT_HOLD_OUT="$dir/port_hold.txt" $PNR scripts/flat/port_hold.tcl > "$dir/port_hold.log" 2>&1
    TOP_NETLIST="$dir/final.v" TOP_SPEF="$dir/final.spef" FLAT_CORNER= FLAT_REFERENCES= \
        FLAT_DIR="$dir" PORT_HOLD_OUT="$dir/port_hold_flat.txt" $PNR scripts/flat/port_hold.tcl \
        > "$dir/port_hold_flat.log" 2>&1
    for list in port_hold port_hold_flat; do
        grep -q '^port hold: .* written' "$dir/$list.log" \
            || fail "round $round: the port hold list was not written (see $dir/$list.log)"
        grep '^port hold: .* written' "$dir/$list.log" | sed "s/^/round $round: /"
    done

    # list the changes
    TOP_NETLIST="$dir/final.v" TOP_SPEF="$dir/final.spef" TOP_SDC="$dir/held.sdc" BUDGET_ECO="$dir/changes.txt" \
        PORT_HOLD="$dir/port_hold.txt $dir/port_hold_flat.txt" $PNR scripts/flat/budget_eco.tcl > "$dir/list.log" 2>&1
    grep -q '^budget eco: .* changes written' "$dir/list.log" \
        || fail "round $round: the list was not written (see $dir/list.log)"
    grep '^budget eco: ' "$dir/list.log" | sed "s/^/round $round: /"
    count=$(grep -c . "$dir/changes.txt")
    if [ "$count" -eq 0 ]; then
        echo "budget rounds: round $round listed no change"
        break
    fi

    # apply them and route the touched nets again
    TOP_DIR="$dir" ECO_FROM="$dir/12_eco.odb" ECO_DIR="$dir" BUDGET_ECO="$dir/changes.txt" \
        $PNR flow/top/budget_eco.tcl > "$dir/apply.log" 2>&1
    test -f "$dir/changed.odb" || fail "round $round: the changes were not applied (see $dir/apply.log)"
    grep '^budget eco: ' "$dir/apply.log" | sed "s/^/round $round: /"
    echo "budget rounds: round $round applied $count changes"
    from="$dir/changed.odb"
done

cp "$from" "$top_dir/12_eco.odb"
echo "budget rounds: done, $top_dir/12_eco.odb from $from"
