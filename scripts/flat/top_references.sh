#!/bin/bash
# Clock references of a top layout: one OpenROAD session for each mode and corner, run side by side
# usage: top_references.sh FOLDER DEF
# Writes FOLDER/references.txt (the registers that the top's constraints count each clock's port budgets
# from) and FOLDER/references_far.txt (for the record: the clk register nearest the mean on the other half
# of the trunk). Needs PLATFORM_DIR, STAGE_LEF, STAGE_VIEWS, SEQ_LIB_DIR, TOP_SDC and OPENROAD.

set -u
folder="$1"
def="$2"
mkdir -p "$folder/references"
rm -f "$folder/references.txt" "$folder/references_far.txt" "$folder/references.txt.part" "$folder/references_far.txt.part"
sessions="func.SS func.TT func.FF shift.SS shift.TT shift.FF"
for session in $sessions; do
    REFERENCE_MODE=${session%.*} REFERENCE_CORNER=${session#*.} TOP_DEF="$def" \
    REFERENCE_SPEF="$folder/references/$session.spef" REFERENCE_OUT="$folder/references/$session.txt" \
    REFERENCE_FAR_OUT="$folder/references/$session.far.txt" \
        $OPENROAD -exit -no_init scripts/flat/top_references.tcl > "$folder/references/$session.log" 2>&1 &
done
wait
for session in $sessions; do
    if ! grep -q '^top references: done' "$folder/references/$session.log"; then
        tail -5 "$folder/references/$session.log"
        echo "top references: $session did not finish"
        exit 1
    fi
    cat "$folder/references/$session.txt" >> "$folder/references.txt.part"
    cat "$folder/references/$session.far.txt" >> "$folder/references_far.txt.part"
done
rm -f "$folder"/references/*.spef
mv "$folder/references_far.txt.part" "$folder/references_far.txt"
mv "$folder/references.txt.part" "$folder/references.txt"
cat "$folder/references.txt"
