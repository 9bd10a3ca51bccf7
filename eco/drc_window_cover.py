# Sign-off's drc windows over the deck clips

import argparse
import glob
import json
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from deck_clips import MICRONS, eco_regions, to_region  # noqa: E402


def say(text):
    print(f"drc window cover: {text}", flush=True)


def window_grid(folder, die):
    """Columns and rows of sign-off's window grid, from the window count in its report."""
    report = os.path.join(os.path.dirname(os.path.abspath(folder)), "report.json")
    if not os.path.isfile(report):
        sys.exit(f"drc window cover: no {report}, so the window grid is unknown")
    with open(report) as stream:
        notes = json.load(stream)["checks"]["drc"].get("notes", [])
    counts = [re.search(r"on (\d+) of the die's (\d+) windows", note) for note in notes]
    counts = [match for match in counts if match]
    if not counts:
        sys.exit(f"drc window cover: {report} does not give the number of windows")
    total = int(counts[0].group(2))

    # take the factor pair that gives the squarest windows
    pairs = [(columns, total // columns) for columns in range(1, total + 1) if total % columns == 0]
    columns, rows = min(pairs, key=lambda pair: abs(die.width() / pair[0] - die.height() / pair[1]))
    return int(counts[0].group(1)), total, columns, rows


def place_window(path, die, columns, rows, boundary):
    """Grid cell of one window stream: the cell that holds most of its shapes' centres."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    width, height = die.width() / columns, die.height() / rows
    votes = {}
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == boundary:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            centre = shapes.shape().dbbox().transformed(shapes.dtrans()).center()
            cell = (min(columns - 1, max(0, int((centre.x - die.left) / width))),
                    min(rows - 1, max(0, int((centre.y - die.bottom) / height))))
            votes[cell] = votes.get(cell, 0) + 1
            shapes.next()
    if not votes:
        sys.exit(f"drc window cover: {path} holds no shapes")
    (column, row), count = max(votes.items(), key=lambda item: item[1])
    extent = db.DBox(die.left + column * width, die.bottom + row * height,
                     die.left + (column + 1) * width, die.bottom + (row + 1) * height)
    return extent, (column, row), count / sum(votes.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--windows", required=True)
    parser.add_argument("--clips", required=True)
    parser.add_argument("--released-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--records", nargs="+", required=True)
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--boundary", type=int, default=235)
    args = parser.parse_args()

    # find the window streams
    streams = sorted(glob.glob(os.path.join(args.windows, "window*.gds")),
                     key=lambda path: int(re.sub(r"\D", "", os.path.basename(path)) or 0))
    if not streams:
        sys.exit(f"drc window cover: no window streams in {args.windows}")
    die = None
    for line in open(args.eco_def):
        if line.startswith("DIEAREA"):
            numbers = [int(value) / MICRONS for value in re.findall(r"-?\d+", line)]
            die = db.DBox(*numbers[:4])
            break
    if die is None:
        sys.exit(f"drc window cover: no DIEAREA in {args.eco_def}")
    sampled, total, columns, rows = window_grid(args.windows, die)
    if sampled != len(streams):
        sys.exit(f"drc window cover: the report names {sampled} windows, the folder holds {len(streams)}")
    say(f"{len(streams)} window streams of a {columns} by {rows} grid "
        f"({die.width() / columns:.3f} x {die.height() / rows:.3f} um)")

    # place every window on the grid
    windows = {}
    for path in streams:
        extent, (column, row), share = place_window(path, die, columns, rows, args.boundary)
        name = os.path.basename(path)
        say(f"{name}: column {column}, row {row}, ({extent.left:.3f}, {extent.bottom:.3f})-"
            f"({extent.right:.3f}, {extent.top:.3f}), {100 * share:.0f}% of its shapes there")
        if share < 0.5:
            sys.exit(f"drc window cover: only {100 * share:.0f}% of {name}'s shapes lie in one grid cell")
        if extent in windows.values():
            sys.exit(f"drc window cover: {name} covers the same grid cell as another window")
        windows[name] = extent

    # read the clips and the ECO's regions
    clips = []
    with open(args.clips) as stream:
        for line in stream:
            if line.strip() and not line.startswith("#"):
                number, left, bottom, right, top = line.split()
                clips.append((int(number), db.DBox(float(left), float(bottom), float(right), float(top))))
    if not clips:
        sys.exit(f"drc window cover: no clips in {args.clips}")
    boxes, _ = eco_regions(args)
    regions = to_region(boxes).merged()
    covered = to_region(list(windows.values())).merged()

    # list the windows over each clip
    print(f"{'clip':>4}  {'box (um)':<38}{'clip covered':>13}  windows")
    for number, clip in clips:
        over = [name[:-4] for name, extent in windows.items() if (extent & clip).area() > 0]
        share = (covered & to_region([clip])).area() / (clip.area() * MICRONS ** 2)
        box = f"({clip.left:.2f}, {clip.bottom:.2f})-({clip.right:.2f}, {clip.top:.2f})"
        print(f"{number:>4}  {box:<38}{100 * share:>12.1f}%  {' '.join(over) or '-'}")

    # share of the regions that the sampled windows held
    region_area = regions.area() / MICRONS ** 2
    inside = (regions & covered).area() / MICRONS ** 2
    say(f"the {len(windows)} windows cover {inside:.1f} of the ECO's {region_area:.1f} um2 of regions "
        f"({100 * inside / region_area:.1f}%)")


if __name__ == "__main__":
    main()
