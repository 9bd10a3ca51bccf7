#!/usr/bin/env python3
# Nets whose pins the code 31 ECO changed, from the released and the patched layout netlists

import argparse
import re
import sys


def fail(message):
    print(f"stage changed nets: {message}", file=sys.stderr)
    sys.exit(1)


# map each net of a flat layout netlist to its set of cell pins and ports
def net_pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    module = re.search(r"module\s+\S+\s*\((.*?)\);(.*)endmodule", text, re.S)
    if not module:
        fail(f"no module in {path}")
    pins = {}
    for name in re.findall(r"[\w\\\[\]$.]+", module.group(1)):
        pins.setdefault(name.lstrip("\\"), set()).add(("port", name.lstrip("\\")))
    for statement in module.group(2).split(";"):
        cell = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not cell or cell.group(1) in ("wire", "input", "output", "inout", "assign"):
            continue
        instance = cell.group(2).lstrip("\\")
        for pin, connection in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", cell.group(3)):
            nets = [item.strip() for item in connection.strip().strip("{}").split(",")]
            for index, net in enumerate(nets):
                net = net.lstrip("\\")
                if net:
                    pins.setdefault(net, set()).add((instance, f"{pin}[{len(nets) - 1 - index}]" if len(nets) > 1 else pin))
    if len(pins) < 10:
        fail(f"only {len(pins)} nets in {path}")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    released = net_pins(args.released)
    patched = net_pins(args.patched)
    changed = sorted(name for name, pins in patched.items() if released.get(name) != pins)
    with open(args.out, "w") as out:
        for name in changed:
            out.write("{" + name + "}\n")
    gone = sum(1 for name in released if name not in patched)
    print(f"stage changed nets: {len(changed)} nets new or with other pins, {gone} nets gone, written to {args.out}")


if __name__ == "__main__":
    main()
