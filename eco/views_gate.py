#!/usr/bin/env python3
# Partition views before and after the code 31 ECO: clock latency and port arcs

import argparse
import os
import re
import sys

CORNERS = ("slow", "typical", "fast")


def fail(message):
    print(f"views gate: FAIL, {message}")
    sys.exit(1)


def read_latency(path):
    latency = {}
    try:
        for line in open(path):
            words = line.split()
            if len(words) != 3:
                fail(f"unread line in {path}: {line.strip()}")
            latency[words[0]] = (float(words[1]), float(words[2]))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if "clk" not in latency:
        fail(f"no clk latency in {path}")
    return latency


# collect every timing table of every pin as (pin, related pin, timing type, table, count) -> table
# A table is (first index, second index, values by rows); an index left out of the table comes from its template.
def read_arcs(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    templates = {}
    arcs = {}
    pin = None
    related = None
    kind = None
    current = None
    template = None
    for line in text.splitlines():
        line = line.strip()
        match = re.match(r"lu_table_template\((\w+)\)", line)
        if match:
            template = templates.setdefault(match.group(1), {"index_1": [0.0], "index_2": [0.0]})
            current = None
            continue
        match = re.match(r'(index_[12])\("([^"]*)"\)', line)
        if match:
            numbers = [float(value) for value in match.group(2).split(",")]
            if current is not None:
                current[match.group(1)] = numbers
            elif template is not None:
                template[match.group(1)] = numbers
            continue
        match = re.match(r'pin\("?([^")]+)"?\)', line)
        if match:
            pin = match.group(1)
            current = None
            template = None
            continue
        match = re.match(r'related_pin : "?([^";]+)"?;', line)
        if match:
            related = match.group(1)
            continue
        match = re.match(r"timing_type : (\w+);", line)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w*)\)", line)
        if match and line.endswith("{"):
            table = match.group(1)
            number = 0
            while (pin, related, kind, table, number) in arcs:
                number += 1
            base = templates.get(match.group(2), {"index_1": [0.0], "index_2": [0.0]})
            current = arcs[(pin, related, kind, table, number)] = {
                "index_1": list(base["index_1"]), "index_2": list(base["index_2"]), "values": []}
            continue
        if line.endswith("{"):
            current = None
            template = None
            continue
        if current is not None and (line.startswith("values(") or line.startswith('"')):
            current["values"].extend(float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", line))
    if not arcs:
        fail(f"no timing arcs in {path}")
    return arcs


# look a table up by linear interpolation between its points, clamped at its ends
def look_up(table, first, second):
    rows = table["index_1"]
    columns = table["index_2"] if len(table["values"]) > len(rows) else [0.0]
    if len(table["values"]) != len(rows) * len(columns):
        fail(f"a table of {len(table['values'])} values has indices of {len(rows)} and {len(columns)}")

    def bracket(points, value):
        if len(points) == 1:
            return 0, 0, 0.0
        index = 0
        while index < len(points) - 2 and value > points[index + 1]:
            index += 1
        span = points[index + 1] - points[index]
        weight = min(max((value - points[index]) / span, 0.0), 1.0) if span else 0.0
        return index, index + 1, weight

    row_low, row_high, row_weight = bracket(rows, first)
    column_low, column_high, column_weight = bracket(columns, second)

    def value(row, column):
        return table["values"][row * len(columns) + column]

    low = value(row_low, column_low) * (1 - column_weight) + value(row_low, column_high) * column_weight
    high = value(row_high, column_low) * (1 - column_weight) + value(row_high, column_high) * column_weight
    return low * (1 - row_weight) + high * row_weight


# compare two tables at the points of the first
def changes(before, after):
    columns = before["index_2"] if len(before["values"]) > len(before["index_1"]) else [0.0]
    return [look_up(after, first, second) - look_up(before, first, second)
            for first in before["index_1"] for second in columns]


def group_of(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="folder of the released views")
    parser.add_argument("--after", required=True, help="folder of the views after the ECO")
    args = parser.parse_args()

    worst_overall = 0.0
    for corner in CORNERS:
        before_latency = read_latency(os.path.join(args.before, f"adf_stage_{corner}.latency"))
        after_latency = read_latency(os.path.join(args.after, f"adf_stage_{corner}.latency"))
        print(f"views gate: {corner} corner, mean register clock (early, late) before and after, ps")
        for clock in sorted(before_latency):
            if clock not in after_latency:
                fail(f"no {clock} latency after the ECO at {corner}")
            before = before_latency[clock]
            after = after_latency[clock]
            print(f"  {clock:8s} {before[0]:8.3f} {before[1]:8.3f}  ->  {after[0]:8.3f} {after[1]:8.3f}"
                  f"   change {after[0] - before[0]:+.3f} {after[1] - before[1]:+.3f}")

        # refer every arc to the partition's mean register clock of its related clock
        before_arcs = read_arcs(os.path.join(args.before, f"adf_stage_{corner}.lib"))
        after_arcs = read_arcs(os.path.join(args.after, f"adf_stage_{corner}.lib"))
        missing = sorted(set(before_arcs) ^ set(after_arcs))
        if missing:
            fail(f"{len(missing)} arcs differ in presence at {corner}, first {missing[0]}")
        groups = {}
        for key, before_table in before_arcs.items():
            pin, related, kind, table, _ = key
            shift = after_latency.get(related, (0.0, 0.0))[1] - before_latency.get(related, (0.0, 0.0))[1]
            differences = changes(before_table, after_arcs[key])
            if kind.startswith("setup"):
                harm = max(change + shift for change in differences)
                side = "setup"
            elif kind.startswith("hold"):
                harm = max(change - shift for change in differences)
                side = "hold"
            elif table.startswith("cell_"):
                late = max(change - shift for change in differences)
                early = max(shift - change for change in differences)
                entry = groups.setdefault(group_of(pin), {"setup": -1e9, "hold": -1e9})
                entry["setup"] = max(entry["setup"], late)
                entry["hold"] = max(entry["hold"], early)
                continue
            else:
                continue
            entry = groups.setdefault(group_of(pin), {"setup": -1e9, "hold": -1e9})
            entry[side] = max(entry[side], harm)

        print(f"views gate: {corner} corner, worst harmful change of each port group against the mean register clock, ps")
        for group in sorted(groups):
            entry = groups[group]
            setup = entry["setup"] if entry["setup"] > -1e9 else float("nan")
            hold = entry["hold"] if entry["hold"] > -1e9 else float("nan")
            print(f"  {group:16s} setup {setup:+7.3f}   hold {hold:+7.3f}")
            worst_overall = max([worst_overall] + [value for value in (setup, hold) if value == value])

    print(f"views gate: done, the largest harmful change is {worst_overall:.3f} ps at a table point; "
          "the margins of the copies are judged by the flat budget check")

if __name__ == "__main__":
    main()
