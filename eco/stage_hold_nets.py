#!/usr/bin/env python3
# Give the nets that the router moved for the code 31 ECO their released wiring back, where it stays clean

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys


def fail(message):
    print(f"stage hold nets: {message}", file=sys.stderr)
    sys.exit(1)


# split a DEF into the text before its nets, the nets by name in order, and the rest
def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    start = text.find("\nNETS ")
    end = text.find("END NETS", start)
    if start < 0 or end < 0:
        fail(f"no NETS section in {path}")
    first, *blocks = text[start:end].split("\n    - ")
    nets = {}
    for block in blocks:
        nets[block.split(None, 1)[0]] = block
    return text[:start] + first, nets, text[end:]


# the wiring of a net as layers and boxes in DEF units, one for each segment or via point
def wiring_boxes(block):
    at = block.find("+ ROUTED")
    if at < 0:
        return []
    boxes = []
    for path in block[at:].replace("+ ROUTED", "", 1).split("NEW "):
        words = path.split()
        layer = words[0] if words else ""
        x = y = None
        points = []
        for first, second in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path):
            x = x if first == "*" else int(first)
            y = y if second == "*" else int(second)
            points.append((x, y))
        for (x0, y0), (x1, y1) in zip(points, points[1:] or points):
            boxes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return boxes


def write_def(path, head, nets, tail):
    with open(path, "w") as out:
        out.write(head + "".join("\n    - " + block for block in nets.values()) + tail)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="DEF of the released routed partition")
    parser.add_argument("--routed", required=True, help="DEF of the routed ECO")
    parser.add_argument("--changed", required=True, help="nets whose pins the ECO changed")
    parser.add_argument("--check", required=True, help="command that checks DEF in $DEF and writes $REPORT")
    parser.add_argument("--reroute", required=True,
                        help="command that routes the nets in $FREE of $DEF again, writing $OUTDEF and $REPORT")
    parser.add_argument("--critical", required=True, help="changed nets near the setup limit")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rounds", type=int, default=8)
    parser.add_argument("--halo-layers", nargs="+", default=["M4", "M5", "M6"], help="layers of the clock halos")
    parser.add_argument("--reach", type=float, default=1.0, help="um around a violation among free nets")
    args = parser.parse_args()

    changed = set()
    for line in open(args.changed):
        changed.add(line.strip().strip("{}"))
    _, released, _ = read_def(args.released)
    head, routed, tail = read_def(args.routed)

    # take the released wiring of every other net that the router moved, if its pins are the same
    def routing_split(block):
        at = block.find("+ ROUTED")
        return (block[:at], block[at:]) if at >= 0 else (block, "")

    current = dict(routed)
    restored = set()
    for name, block in routed.items():
        if name in changed or name not in released or released[name] == block:
            continue
        if routing_split(released[name])[0] == routing_split(block)[0]:
            current[name] = released[name]
            restored.add(name)
    print(f"stage hold nets: {len(restored)} moved nets take their released wiring")

    # check the layout with every moved net restored
    os.makedirs(args.work, exist_ok=True)

    def run(command, round_number, **files):
        environment = dict(os.environ, **files)
        result = subprocess.run(shlex.split(command), env=environment, capture_output=True, text=True)
        with open(os.path.join(args.work, f"round{round_number}.log"), "w") as log:
            log.write(result.stdout + result.stderr)
        if result.returncode != 0 or not os.path.exists(files["REPORT"]):
            fail(f"round {round_number} did not finish (exit {result.returncode})")
        faults = re.search(r"^stage hold nets: (\d+) wiring faults", result.stdout, re.M)
        if not faults:
            fail(f"round {round_number} gave no wiring count")
        text = open(files["REPORT"]).read()
        violations = [set(re.findall(r"net:(\S+)", sources)) for sources in re.findall(r"srcs:([^\n]*)", text)]
        places = [tuple(int(round(float(value) * units)) for value in box)
                  for box in re.findall(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", text)]
        if len(violations) != text.count("violation type") or len(places) != len(violations):
            fail(f"round {round_number} report has violations without sources or places")
        return violations, places, int(faults.group(1))

    def_file = os.path.join(args.work, "round0.def")
    write_def(def_file, head, current, tail)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
    violations, places, faults = run(args.check, 0, DEF=def_file, REPORT=os.path.join(args.work, "round0.rpt"))
    print(f"stage hold nets: round 0, {len(violations)} violations, {faults} wiring faults")

    # route again the nets in violations, until the layout is clean
    # Of the nets in each violation the moved nets go first, then the changed nets, the clock nets and the
    # changed nets near the setup limit, so that the timing that the repair saw stays as it was.
    critical = set()
    for line in open(args.critical):
        critical.add(line.strip())

    def rank(name):
        block = current.get(name, "")
        if name in critical:
            return 3
        if "+ USE CLOCK" in block:
            return 2
        return 1 if name in changed else 0

    # keep the rerouted nets at the clock rule's spacing from the held clock wires
    # Held nets are special, and the router keeps only the default spacing from special wires. A halo of
    # obstruction around each held clock wire on the clock layers gives the rule's spacing back.
    def write_halos(path, def_file, free):
        _, nets_now, _ = read_def(def_file)
        rules = {}
        for name, body in re.findall(r"\n    - (\S+)((?:\n      \+ LAYER [^\n]*)+)", head[head.find("NONDEFAULTRULES"):]):
            rules[name] = {layer: (int(width), int(spacing))
                           for layer, width, spacing in re.findall(r"LAYER (\S+) WIDTH (\d+) SPACING (\d+)", body)}
        count = 0
        with open(path, "w") as out:
            for name, block in nets_now.items():
                rule = re.search(r"\+ NONDEFAULTRULE (\S+)", block)
                if name in free or "+ USE CLOCK" not in block or not rule:
                    continue
                for layer, x0, y0, x1, y1 in wiring_boxes(block):
                    if layer not in args.halo_layers or layer not in rules.get(rule.group(1), {}):
                        continue
                    width, spacing = rules[rule.group(1)][layer]
                    bloat = width // 2 + spacing // 2
                    out.write(f"{layer} {x0 - bloat} {y0 - bloat} {x1 + bloat} {y1 + bloat}\n")
                    count += 1
        print(f"stage hold nets: {count} halos around held clock wires")

    free = set()
    for round_number in range(1, args.rounds + 1):
        if not violations and faults == 0:
            break
        added = set()
        for nets in violations:
            held = nets - free
            if not held:
                continue
            lowest = min(rank(name) for name in held)
            added |= {name for name in held if rank(name) == lowest}
        # where the router is hemmed in among free nets alone, free the held nets that pass close by
        if not added and places:
            _, nets_now, _ = read_def(def_file)
            reach = int(args.reach * units)
            for name, block in nets_now.items():
                if name in free or name in critical:
                    continue
                for _, x0, y0, x1, y1 in wiring_boxes(block):
                    if any(x0 <= right + reach and x1 >= left - reach and y0 <= top + reach and y1 >= bottom - reach
                           for left, bottom, right, top in places):
                        added.add(name)
                        break
            print(f"stage hold nets: {len(violations)} violations among free nets, "
                  f"{len(added)} held nets within {args.reach} um of them")
        if not added:
            fail(f"{len(violations)} violations and {faults} wiring faults remain on free nets alone")
        free |= added
        restored -= free
        free_file = os.path.join(args.work, f"round{round_number}.free")
        with open(free_file, "w") as out:
            out.write("".join(name + "\n" for name in sorted(free)))
        halo_file = os.path.join(args.work, f"round{round_number}.halo")
        write_halos(halo_file, def_file, free)
        routed_def = os.path.join(args.work, f"round{round_number}.def")
        violations, places, faults = run(args.reroute, round_number, DEF=def_file, FREE=free_file, HALO=halo_file,
                                         OUTDEF=routed_def, REPORT=os.path.join(args.work, f"round{round_number}.rpt"))
        def_file = routed_def
        print(f"stage hold nets: round {round_number}, {len(free)} nets free "
              f"({len(free & changed)} changed), {len(violations)} violations, {faults} wiring faults")
    else:
        if violations or faults:
            fail(f"still not clean after {args.rounds} rounds")

    shutil.copyfile(def_file, args.out)
    print(f"stage hold nets: {len(restored)} nets keep their released wiring, "
          f"{len(free - changed)} other nets routed again, written to {args.out}")

if __name__ == "__main__":
    main()
