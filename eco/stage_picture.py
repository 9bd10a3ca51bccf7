# Picture of a layout after an ECO, with its added and resized cells

import argparse
import re
import struct
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--records", nargs="+", required=True)
parser.add_argument("--macro-lef", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--scale", type=float, default=5.0, help="pixels per um")
parser.add_argument("--macro-master", default="fakeram", help="start of the macros' master names")
args = parser.parse_args()

# read the cells that the ECO added or resized
added = {}
resized = set()
for path in args.records:
    for line in open(path):
        words = line.split()
        if len(words) >= 3 and words[0] == "added":
            added[words[1]] = words[2]
        elif len(words) >= 4 and words[0] == "resized":
            resized.add(words[1])

# read the die and the placed components
text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
width = int(die[2] / units * args.scale) + 1
height = int(die[3] / units * args.scale) + 1
pixels = bytearray(b"\xff\xff\xff" * width * height)

colours = {"macro": (90, 90, 90), "released": (200, 200, 200), "new": (220, 30, 30), "flop": (30, 60, 220),
           "resized": (240, 150, 0)}
macro_size = tuple(float(value) for value in
                   re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(args.macro_lef).read()).groups())


def fill(x0, y0, x1, y1, colour):
    left, right = int(x0 * args.scale), max(int(x1 * args.scale), int(x0 * args.scale) + 1)
    bottom, top = int(y0 * args.scale), max(int(y1 * args.scale), int(y0 * args.scale) + 1)
    for row in range(max(bottom, 0), min(top, height)):
        start = ((height - 1 - row) * width + max(left, 0)) * 3
        span = min(right, width) - max(left, 0)
        if span > 0:
            pixels[start:start + span * 3] = bytes(colour) * span


components = re.findall(r"\n    - (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", text)
print(f"stage picture: {len(components)} placed components, {len(added)} added and {len(resized)} resized by the ECO")

# draw released cells first, then macros, then the ECO's cells on top
layers = {"released": [], "macro": [], "new": []}
for name, master, x, y in components:
    if master.startswith("FILL") or master.startswith("TAPCELL"):
        continue
    x, y = int(x) / units, int(y) / units
    if master.startswith(args.macro_master):
        layers["macro"].append((x, y, x + macro_size[0], y + macro_size[1], colours["macro"]))
    elif name in added:
        colour = colours["flop"] if master.startswith("SDFH") else colours["new"]
        layers["new"].append((x - 0.3, y - 0.3, x + 1.0, y + 0.6, colour))
    elif name in resized:
        layers["new"].append((x - 0.3, y - 0.3, x + 1.0, y + 0.6, colours["resized"]))
    else:
        layers["released"].append((x, y, x + 0.5, y + 0.27, colours["released"]))
layers["new"].sort(key=lambda box: (box[4] == colours["new"], box[4] == colours["flop"]))
for kind in ("released", "macro", "new"):
    for box in layers[kind]:
        fill(*box)

# write the PNG
raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(args.out, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
print(f"stage picture: wrote {args.out}, {width} x {height} pixels")
