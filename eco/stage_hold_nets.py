#!/usr/bin/env python3
# Give the nets that the router moved for the code 31 ECO their released wiring back, where it stays clean

import argparse
import os
import re
import shlex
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


def write_def(path, head, nets, tail):
    with open(path, "w") as out:
        out.write(head + "".join("\n    - " + block for block in nets.values()) + tail)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="DEF of the released routed partition")
    parser.add_argument("--routed", required=True, help="DEF of the routed ECO")
    parser.add_argument("--changed", required=True, help="nets whose pins the ECO changed")
    parser.add_argument("--check", required=True, help="command that checks DEF in $DEF and writes $REPORT")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rounds", type=int, default=8)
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

    # check the layout and give the router's wiring back to each restored net in a violation, until clean
    os.makedirs(args.work, exist_ok=True)
    for round_number in range(1, args.rounds + 1):
        def_file = os.path.join(args.work, f"round{round_number}.def")
        report = os.path.join(args.work, f"round{round_number}.rpt")
        write_def(def_file, head, current, tail)
        environment = dict(os.environ, DEF=def_file, REPORT=report)
        result = subprocess.run(shlex.split(args.check), env=environment, capture_output=True, text=True)
        with open(os.path.join(args.work, f"round{round_number}.log"), "w") as log:
            log.write(result.stdout + result.stderr)
        if result.returncode != 0 or not os.path.exists(report):
            fail(f"the check of round {round_number} did not finish (exit {result.returncode})")
        faults = re.search(r"^stage hold nets: (\d+) wiring faults", result.stdout, re.M)
        if not faults:
            fail(f"the check of round {round_number} gave no wiring count")
        text = open(report).read()
        violations = text.count("violation type")
        # a violation between two restored nets is cleared by one of them; take the one in more violations
        pairs = [set(re.findall(r"net:(\S+)", sources)) for sources in re.findall(r"srcs:([^\n]*)", text)]
        counts = {}
        for pair in pairs:
            for name in pair & restored:
                counts[name] = counts.get(name, 0) + 1
        involved = set()
        for pair in pairs:
            candidates = pair & restored
            if not candidates or candidates & involved:
                continue
            if len(candidates) < len(pair):
                involved |= candidates
            else:
                involved.add(max(sorted(candidates), key=lambda name: counts[name]))
        print(f"stage hold nets: round {round_number}, {violations} violations, {faults.group(1)} wiring faults, "
              f"{len(involved)} restored nets in them")
        if violations == 0 and faults.group(1) == "0":
            break
        if not involved:
            fail(f"{violations} violations remain that no restored net is in")
        for name in involved:
            current[name] = routed[name]
            restored.discard(name)
    else:
        fail(f"still not clean after {args.rounds} rounds")

    write_def(args.out, head, current, tail)
    print(f"stage hold nets: {len(restored)} nets keep their released wiring, written to {args.out}")


if __name__ == "__main__":
    main()
