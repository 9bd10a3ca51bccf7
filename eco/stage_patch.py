#!/usr/bin/env python3
# Functional patch of the routed partition from a resynthesized netlist

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "rd_out", "CON", "SN"}
SEQUENTIAL = ("DFF", "SDF", "ICG", "fakeram", "DHL", "DLL")
PREFIX = "eco31_"


def fail(message):
    print(f"stage patch: {message}", file=sys.stderr)
    sys.exit(1)


# read a flat structural netlist into ports and instances
def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"module\s+(\S+)\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not module:
        fail(f"no module in {path}")
    ports = {}
    instances = {}
    for statement in module.group(3).split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("wire"):
            continue
        declaration = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if declaration:
            ports[declaration.group(5)] = declaration.group(1)
            continue
        if statement.startswith("assign"):
            fail(f"assign statements are not handled: {statement[:80]}")
        cell = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not cell:
            fail(f"unread statement in {path}: {statement[:80]}")
        master, name, connections = cell.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            pins[pin.group(1)] = pin.group(2).replace("\\", "").strip()
        instances[name.lstrip("\\")] = (master, pins)
    return ports, instances


# map each net to its driving pin
def drivers(instances):
    driven = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                driven[net] = (name, pin)
    return driven


# the changed registers' D pins and the field clock gates' enables
def targets(instances, new_registers):
    found = []
    for name in instances:
        if re.match(r"u_(operand|forward_out)\.valid_out\[\d+\]", name) or name in new_registers:
            found.append((name, "D"))
        elif re.match(r"u_(operand|forward_out)\.field\[\d+\]\.u_gate\.u_icg$", name):
            found.append((name, "ENA"))
    return sorted(found)


# walk back from the targets to registers and ports
def fan_in_cone(instances, driven, target_pins):
    cells = set()
    stack = [instances[name][1][pin] for name, pin in target_pins]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or re.match(r"\d+'b[01]$", net):
            continue
        seen.add(net)
        if net not in driven:
            continue
        name, _ = driven[net]
        if instances[name][0].startswith(SEQUENTIAL):
            continue
        cells.add(name)
        for pin, input_net in instances[name][1].items():
            if pin not in OUTPUT_PINS:
                stack.append(input_net)
    return cells


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="register record of the released synthesis")
    parser.add_argument("--patched", required=True, help="register record of the patched synthesis")
    parser.add_argument("--netlist", required=True, help="patched synthesized netlist")
    parser.add_argument("--out", required=True, help="Tcl patch to write")
    args = parser.parse_args()

    # check that every released register keeps its name, pin and polarity
    def register_rows(path):
        try:
            return {line.split("\t")[0]: line.rstrip("\n") for line in open(path) if not line.startswith("#")}
        except OSError as error:
            fail(f"cannot read {path}: {error}")
    released = register_rows(args.released)
    patched = register_rows(args.patched)
    if not released or not patched:
        fail("an empty register record")
    changed = [name for name, row in released.items() if patched.get(name) != row]
    if changed:
        fail(f"{len(changed)} released registers differ in the patched synthesis, first {changed[0]}")
    new_registers = {patched[name].split("\t")[2] for name in patched if name not in released}
    print(f"stage patch: {len(released)} released registers kept, {len(new_registers)} new")

    ports, instances = read_netlist(args.netlist)
    driven = drivers(instances)
    missing = sorted(name for name in new_registers if name not in instances)
    if missing:
        fail(f"new register {missing[0]} is not in {args.netlist}")
    target_pins = targets(instances, new_registers)
    cone = fan_in_cone(instances, driven, target_pins)
    cells = sorted(cone) + sorted(new_registers)
    print(f"stage patch: {len(target_pins)} target pins, {len(cone)} cone cells, {len(new_registers)} new flops")

    # name each net as the database will see it
    def reference(net):
        constant = re.match(r"1'b([01])$", net)
        if constant:
            return ["const", constant.group(1)]
        if net in ports:
            return ["port", net]
        if net not in driven:
            fail(f"net {net} has no driver")
        name, pin = driven[net]
        if name in cone or name in new_registers:
            return ["new", PREFIX + net.strip("_").replace("[", "_").replace("]", "_")]
        return ["reg", name, pin]

    nets = set()
    lines = ["# Generated by eco/stage_patch.py from the patched synthesis; do not edit", ""]
    lines.append("set eco_cells {")
    for name in cells:
        master = instances[name][0]
        cell_name = name if name in new_registers else PREFIX + name.strip("_")
        lines.append(f"  {{{tcl_word(name)} {tcl_word(cell_name)} {master}}}")
    lines.append("}")
    lines.append("set eco_pins {")
    for name in cells:
        for pin, net in sorted(instances[name][1].items()):
            if name in new_registers and pin != "QN" and pin != "D":
                continue
            ref = reference(net)
            if ref[0] == "new":
                nets.add(ref[1])
            lines.append(f"  {{{tcl_word(name)} {pin} {{{' '.join(tcl_word(part) for part in ref)}}}}}")
    lines.append("}")
    lines.append("set eco_targets {")
    for name, pin in target_pins:
        if name in new_registers:
            continue
        ref = reference(instances[name][1][pin])
        lines.append(f"  {{{tcl_word(name)} {pin} {{{' '.join(tcl_word(part) for part in ref)}}}}}")
    lines.append("}")
    lines.append(f"set eco_net_count {len(nets)}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")

    masters = collections.Counter(instances[name][0] for name in cells)
    print(f"stage patch: {len(nets)} new nets; cells by master: "
          + ", ".join(f"{master} {count}" for master, count in masters.most_common()))
    print(f"stage patch: wrote {args.out}")


if __name__ == "__main__":
    main()
