# Kit deck on clips around the ECO

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

import klayout.db as db
import klayout.rdb as rdb

MICRONS = 1000.0
RECORD = re.compile(r"^(added|removed)\s+(\{[^}]*\}|\S+)\s+(\S+)\s*$")
PLACEMENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def say(text):
    print(f"deck clips: {text}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def snapshot(source, copy, sources):
    """Copy one input and return the copy, once the source reads the same before and after."""
    for attempt in range(5):
        before = sha256(source)
        shutil.copy2(source, copy)
        if sha256(copy) == before == sha256(source):
            sources[copy] = (source, before)
            return copy
        time.sleep(30)
    sys.exit(f"deck clips: {source} kept changing while it was copied")


# ECO records and library sizes

def read_records(paths):
    records = []
    for path in paths:
        with open(path) as stream:
            for line in stream:
                line = line.strip()
                if not line or line.startswith("#"):
                    continue
                match = RECORD.match(line)
                if not match:
                    sys.exit(f"deck clips: cannot read record line in {path}: {line}")
                action, name, master = match.groups()
                records.append((action, name.strip("{}"), master))
    return records


def read_nets(paths):
    nets = set()
    for path in paths:
        with open(path) as stream:
            nets.update(line.strip().strip("{}") for line in stream if line.strip())
    return nets


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


# DEF placements and routing

def def_statements(path, section):
    """Yield the statements of one DEF section, each joined into one line up to its semicolon."""
    inside = False
    parts = []
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = line.startswith(section + " ")
                continue
            if line.startswith("END " + section):
                return
            parts.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(parts)
                parts = []
    if not inside:
        sys.exit(f"deck clips: {path} has no {section} section")


def read_placements(path, names):
    placed = {}
    for statement in def_statements(path, "COMPONENTS"):
        match = PLACEMENT.match(statement)
        if match and match.group(1) in names:
            name, master, x, y, orient = match.groups()
            placed[name] = (master, int(x) / MICRONS, int(y) / MICRONS, orient)
    return placed


def cell_box(placement, sizes):
    master, x, y, orient = placement
    if master not in sizes:
        sys.exit(f"deck clips: no LEF size for {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def read_routes(path, nets):
    """Return, for each named net, the set of its routing statements as written."""
    routes = {}
    for statement in def_statements(path, "NETS"):
        name = statement.split()[1]
        if name not in nets:
            continue
        wires = set()
        for piece in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s|\sNEW\s", statement)[1:]:
            wires.add(" ".join(piece.split(" + ")[0].rstrip(" ;").split()))
        routes[name] = wires
    return routes


HALF_WIDTH = {"M1": 9, "M2": 9, "M3": 9, "M4": 12, "M5": 12, "M6": 16, "M7": 16, "M8": 20, "M9": 20}


def wire_shapes(wire):
    """Shapes of one routing statement in DEF units, keyed by metal layer or via name."""
    words = wire.split(" RECT ")
    layer = words[0].split()[0]
    points = []
    x = y = 0
    for px, py in POINT.findall(words[0]):
        x = x if px == "*" else int(px)
        y = y if py == "*" else int(py)
        points.append((x, y))
    if not points:
        return []
    if len(words) > 1:
        dx1, dy1, dx2, dy2 = (int(value) for value in re.findall(r"-?\d+", words[1])[:4])
        return [(layer, db.Box(x + dx1, y + dy1, x + dx2, y + dy2))]
    half = HALF_WIDTH.get(layer, 20)
    shapes = []
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        shapes.append((layer, db.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)))
    tail = words[0].split(")")[-1].split()
    if tail:
        shapes.append((tail[0], db.Box(x - 50, y - 50, x + 50, y + 50)))
    return shapes


def net_layers(wires):
    layers = {}
    for wire in wires:
        for key, box in wire_shapes(wire):
            layers.setdefault(key, db.Region()).insert(box)
    return layers


def changed_routing(before, after):
    """Boxes, in um, where the touched nets' metal or vias differ between the two DEFs."""
    old, new = {}, {}
    for routes, layers in ((before, old), (after, new)):
        for wires in routes.values():
            for key, region in net_layers(wires).items():
                layers.setdefault(key, db.Region()).insert(region)
    boxes = []
    for key in sorted(old.keys() | new.keys()):
        difference = old.get(key, db.Region()) ^ new.get(key, db.Region())
        for polygon in difference.merged().each():
            box = polygon.bbox()
            boxes.append(db.DBox(box.left / MICRONS, box.bottom / MICRONS, box.right / MICRONS, box.top / MICRONS))
    return boxes


def eco_regions(args):
    records = read_records(args.records)
    sizes = read_sizes(args.lef)
    removed = {name for action, name, _ in records if action == "removed"}
    added = {name for action, name, _ in records if action == "added"}
    say(f"{len(added)} cells added and {len(removed)} removed in the records")

    # locate the cells in the DEF that holds them, less those the ECO added and took out again
    removed_placed = read_placements(args.released_def, removed)
    added_placed = read_placements(args.eco_def, added)
    transient = (removed - removed_placed.keys()) & (added - added_placed.keys())
    for names, placed, path, what in ((removed, removed_placed, args.released_def, "removed"),
                                      (added, added_placed, args.eco_def, "added")):
        missing = names - placed.keys() - transient
        if missing:
            sys.exit(f"deck clips: {len(missing)} {what} cells not placed in {path}, first {sorted(missing)[0]}")
    boxes = [cell_box(placed[name], sizes) for placed in (removed_placed, added_placed) for name in sorted(placed)]
    say(f"{len(removed_placed)} removed and {len(added_placed)} added cells placed, "
        f"{len(transient)} added and removed again within the ECO")
    cell_count = len(boxes)

    # compare the touched nets' routing between the two DEFs
    nets = read_nets(args.nets)
    before = read_routes(args.released_def, nets)
    after = read_routes(args.eco_def, nets)
    changed = sorted(net for net in nets if before.get(net) != after.get(net))
    wires = changed_routing({net: before.get(net, set()) for net in changed},
                            {net: after.get(net, set()) for net in changed})
    boxes += wires
    say(f"{len(nets)} touched nets, {len(nets - before.keys() - after.keys())} in neither DEF, "
        f"{len(changed)} with changed routing, {len(wires)} changed wire and via boxes")
    return boxes, cell_count


# Clusters and clips

def to_region(boxes):
    region = db.Region()
    for box in boxes:
        region.insert(db.Box(round(box.left * MICRONS), round(box.bottom * MICRONS),
                             round(box.right * MICRONS), round(box.top * MICRONS)))
    return region


def cluster(boxes, gap):
    """Merge boxes closer than gap into bounding boxes, until no two bounding boxes are that close."""
    region = to_region(boxes)
    half = round(gap * MICRONS / 2)
    count = -1
    while region.count() != count:
        count = region.count()
        region = db.Region([polygon.bbox() for polygon in region.sized(half).merged().each()]).sized(-half)
    return [db.DBox(box.left / MICRONS, box.bottom / MICRONS, box.right / MICRONS, box.top / MICRONS)
            for box in sorted((polygon.bbox() for polygon in region.each()), key=lambda b: (b.bottom, b.left))]


def split(box, longest, overlap):
    """Cut a box into near-equal tiles no longer than longest on a side, each overlapping the next."""
    columns = max(1, int((box.width() - overlap) / (longest - overlap) + 0.999))
    rows = max(1, int((box.height() - overlap) / (longest - overlap) + 0.999))
    width = (box.width() + (columns - 1) * overlap) / columns
    height = (box.height() + (rows - 1) * overlap) / rows
    for row in range(rows):
        for column in range(columns):
            left = box.left + column * (width - overlap)
            bottom = box.bottom + row * (height - overlap)
            yield db.DBox(round(left, 3), round(bottom, 3), round(left + width, 3), round(bottom + height, 3))


def make_clips(boxes, die, args):
    clusters = cluster(boxes, args.gap)
    regions = to_region(boxes).merged()
    region_area = regions.area() / MICRONS ** 2
    clips = []
    for group in clusters:
        padded = group.enlarged(args.pad, args.pad) & die
        for tile in split(padded, args.longest, args.overlap):
            inside = regions & to_region([tile])
            if inside.is_empty():
                continue
            box = inside.bbox()
            content = db.DBox(box.left / MICRONS, box.bottom / MICRONS, box.right / MICRONS, box.top / MICRONS)
            clips.append(content.enlarged(args.pad, args.pad) & tile)
    clip_area = sum(clip.area() for clip in clips)
    say(f"{len(boxes)} region boxes ({region_area:.1f} um2) in {len(clusters)} clusters, "
        f"{len(clips)} clips of {clip_area:.1f} um2 in all")
    if to_region(clusters).merged().area() / MICRONS ** 2 > die.area() / 2:
        say("the regions spread over most of the partition, so the clips tile it")
    return clips, region_area, clip_area


# Clip streams

def check_cells(layout, top, placements, sizes, what):
    """Require every recorded cell of one side in that side's stream, at its DEF place."""
    wanted = {placement[0] for placement in placements.values()}
    spots = {}
    for instance in top.each_inst():
        master = layout.cell(instance.cell_index).name
        if master in wanted:
            width, height = sizes[master]
            box = db.DBox(0, 0, width, height).transformed(instance.dcplx_trans)
            spots.setdefault(master, set()).add((round(box.left, 3), round(box.bottom, 3)))
    missing = []
    for name, placement in placements.items():
        box = cell_box(placement, sizes)
        if (round(box.left, 3), round(box.bottom, 3)) not in spots.get(placement[0], set()):
            missing.append(name)
    if missing:
        sys.exit(f"deck clips: {len(missing)} {what} cells of the DEF are not in the stream "
                 f"(first {missing[0]}), so the stream and the DEF differ")


def cut_clips(gds, clips, folder):
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"deck clips: {gds} has {len(tops)} top cells")
    os.makedirs(folder, exist_ok=True)
    paths = []
    for number, clip in enumerate(clips):
        index = layout.clip(tops[0].cell_index(), clip)
        options = db.SaveLayoutOptions()
        options.gds2_write_timestamps = False
        options.add_cell(index)
        path = os.path.join(folder, f"clip{number}.gds")
        layout.write(path, options)
        paths.append(path)
    return layout, tops[0], paths


# Deck runs

def finished(log):
    """A run counts as finished only if the deck's log reaches its closing line."""
    if not os.path.exists(log):
        return False
    with open(log) as stream:
        return "Total elapsed" in stream.read()[-2000:]


def run_deck(job, deck, timeout, free_cores):
    """Run the deck on one clip stream unless the same stream already has a finished report."""
    gds = job["gds"]
    report, stamp, log = (gds[:-4] + suffix for suffix in (".lyrdb", ".json", ".log"))
    key = {"gds": sha256(gds), "deck": sha256(deck)}
    if os.path.exists(stamp) and os.path.exists(report) and finished(log):
        with open(stamp) as stream:
            done = json.load(stream)
        if done.get("key") == key and done.get("code") == 0:
            return dict(job, report=report, code=0, seconds=done["seconds"], reused=True)
    for old in (report, stamp):
        if os.path.exists(old):
            os.remove(old)

    # hold the run to its own cores
    cores = free_cores.pop()
    start = time.time()
    command = ["taskset", "-c", cores, "klayout", "-b", "-r", deck,
               "-rd", f"in_gds={os.path.abspath(gds)}", "-rd", f"report_file={os.path.abspath(report)}"]
    try:
        with open(log, "w") as stream:
            code = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        code = f"timed out after {timeout} s"
    finally:
        free_cores.append(cores)
    seconds = round(time.time() - start, 1)
    if code == 0 and not finished(log):
        code = "no closing line in the log"
    with open(stamp, "w") as stream:
        json.dump({"key": key, "code": code, "seconds": seconds}, stream)
    say(f"{job['side']} clip {job['clip']}: deck {'finished' if code == 0 else f'failed ({code})'} in {seconds:.0f} s")
    return dict(job, report=report, code=code, seconds=seconds, reused=False)


# Markers

def placements_to_top(database):
    """Transformations from every report cell to the clip's top, one for each placement."""
    cells = {cell.rdb_id(): cell for cell in database.each_cell()}
    memo = {}

    def to_top(cell_id):
        if cell_id not in memo:
            references = list(cells[cell_id].each_reference())
            if not references:
                memo[cell_id] = [db.DCplxTrans()]
            else:
                memo[cell_id] = [parent * reference.trans for reference in references
                                 for parent in to_top(reference.parent_cell_id)]
        return memo[cell_id]

    return to_top


def value_box(value):
    for test, shape in (("is_edge_pair", "edge_pair"), ("is_polygon", "polygon"), ("is_box", "box"),
                        ("is_edge", "edge"), ("is_path", "path")):
        if getattr(value, test)():
            return getattr(value, shape)().bbox()
    return None


def read_markers(report, clip, die, cut):
    """Markers of one report as (rule, box), flat, less those within cut um of the clip's cut lines."""
    database = rdb.ReportDatabase("")
    database.load(report)
    to_top = placements_to_top(database)
    lines = [(side, value) for side, value, edge in (("left", clip.left, die.left), ("bottom", clip.bottom, die.bottom),
                                                     ("right", clip.right, die.right), ("top", clip.top, die.top))
             if abs(value - edge) > 0.001]
    kept, dropped = [], 0
    for item in database.each_item():
        category = database.category_by_id(item.category_id())
        rule = category.name().strip() or category.description.split(" : ")[0].strip()
        boxes = [box for box in map(value_box, item.each_value()) if box is not None]
        if not boxes:
            continue
        local = boxes[0]
        for box in boxes[1:]:
            local += box
        for trans in to_top(item.cell_id()):
            box = local.transformed(trans)
            near = any((side == "left" and box.left - value < cut) or (side == "right" and value - box.right < cut)
                       or (side == "bottom" and box.bottom - value < cut) or (side == "top" and value - box.top < cut)
                       for side, value in lines)
            if near:
                dropped += 1
            else:
                kept.append((rule, box))
    return kept, dropped


def compare(chosen, markers):
    """Counts by rule and clip on both sides, and the markers after the ECO that have no twin before it."""
    counts = {}
    new = []
    for number in chosen:
        before = {}
        for rule, box in markers["released"][number]:
            counts.setdefault(rule, {}).setdefault(number, [0, 0])[0] += 1
            key = (rule, round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))
            before[key] = before.get(key, 0) + 1
        for rule, box in markers["eco"][number]:
            counts.setdefault(rule, {}).setdefault(number, [0, 0])[1] += 1
            key = (rule, round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))
            if before.get(key, 0):
                before[key] -= 1
            else:
                new.append((rule, number, box))
    return counts, new


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released-gds", required=True)
    parser.add_argument("--released-def", required=True)
    parser.add_argument("--eco-gds", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--records", nargs="+", required=True)
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--gap", type=float, default=3.0)
    parser.add_argument("--pad", type=float, default=2.0)
    parser.add_argument("--longest", type=float, default=20.0)
    parser.add_argument("--overlap", type=float, default=2.0)
    parser.add_argument("--cut", type=float, default=0.5)
    parser.add_argument("--cpus", default="0-7")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--only", type=int, nargs="*", default=[])
    args = parser.parse_args()
    start = time.time()

    # copy the inputs, which the ECO can rewrite while this runs, and check each copy against its source
    for path in [args.released_gds, args.released_def, args.eco_gds, args.eco_def, args.deck] + args.records + args.nets:
        if not os.path.isfile(path):
            sys.exit(f"deck clips: missing input {path}")
    if not shutil.which("klayout") or not shutil.which("taskset"):
        sys.exit("deck clips: klayout and taskset must be on PATH")
    # take the ECO's files only as a set that one finished run wrote, records first and stream last
    stamps = [os.path.getmtime(path) for path in args.records + args.nets]
    if not max(stamps) <= os.path.getmtime(args.eco_def) <= os.path.getmtime(args.eco_gds):
        sys.exit("deck clips: the ECO's records, DEF and stream are not from one finished run "
                 "(the stream must be newer than the DEF, the DEF newer than the records)")
    sources = {}
    os.makedirs(os.path.join(args.work, "inputs"), exist_ok=True)
    for side, names in (("released", ["released_gds", "released_def"]),
                        ("eco", ["eco_gds", "eco_def", "records", "nets"])):
        for name in names:
            paths = getattr(args, name)
            copies = [snapshot(path, os.path.join(args.work, "inputs", f"{side}_{os.path.basename(path)}"), sources)
                      for path in (paths if isinstance(paths, list) else [paths])]
            setattr(args, name, copies if isinstance(paths, list) else copies[0])
    if any(sha256(source) != digest for source, digest in sources.values()):
        sys.exit("deck clips: the inputs changed while they were copied, so they must be taken again")
    say(f"ECO DEF sha256 {sources[args.eco_def][1][:16]}, ECO GDS sha256 {sources[args.eco_gds][1][:16]}")

    # find the regions and the clips around them
    boxes, cell_count = eco_regions(args)
    if not boxes:
        sys.exit("deck clips: the ECO records and DEFs show no changed region")
    die = db.DBox(0, 0, 0, 0)
    for statement in open(args.eco_def):
        if statement.startswith("DIEAREA"):
            numbers = [int(value) / MICRONS for value in re.findall(r"-?\d+", statement)]
            die = db.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
            break
    if die.empty() or die.area() == 0:
        sys.exit(f"deck clips: no DIEAREA in {args.eco_def}")
    clips, region_area, clip_area = make_clips(boxes, die, args)
    os.makedirs(args.work, exist_ok=True)
    with open(os.path.join(args.work, "clips.txt"), "w") as stream:
        stream.write("# clip, left, bottom, right, top (um), written by eco/deck_clips.py\n")
        for number, clip in enumerate(clips):
            stream.write(f"{number} {clip.left:.3f} {clip.bottom:.3f} {clip.right:.3f} {clip.top:.3f}\n")

    # cut the same clips from both streams, after checking each against its DEF
    chosen = args.only or list(range(len(clips)))
    if any(number not in range(len(clips)) for number in chosen):
        sys.exit(f"deck clips: there are only {len(clips)} clips")
    if args.only:
        say(f"only clips {' '.join(str(number) for number in chosen)} of {len(clips)} are run")
    records = read_records(args.records)
    sizes = read_sizes(args.lef)
    jobs = []
    for side, gds, path, action in (("released", args.released_gds, args.released_def, "removed"),
                                    ("eco", args.eco_gds, args.eco_def, "added")):
        layout, top, paths = cut_clips(gds, clips, os.path.join(args.work, side))
        placements = read_placements(path, {name for what, name, _ in records if what == action})
        check_cells(layout, top, placements, sizes, action)
        say(f"{side}: {len(paths)} clips cut from {gds}, the {len(placements)} {action} cells in place")
        jobs += [{"side": side, "clip": number, "gds": paths[number]} for number in chosen]

    # run the deck on every clip, each run on cores of its own
    cpus = []
    for part in args.cpus.split(","):
        first, _, last = part.partition("-")
        cpus += list(range(int(first), int(last or first) + 1))
    share = len(cpus) // args.jobs
    if share < 1:
        sys.exit(f"deck clips: {len(cpus)} cores cannot hold {args.jobs} runs")
    free_cores = [",".join(str(cpu) for cpu in cpus[slot * share:(slot + 1) * share]) for slot in range(args.jobs)]
    say(f"{len(jobs)} deck runs, {args.jobs} side by side, each on {share} core(s) of its own")
    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda job: run_deck(job, args.deck, args.timeout, free_cores), jobs))
    reused = sum(result["reused"] for result in results)
    run_seconds = sum(result["seconds"] for result in results if not result["reused"])
    say(f"{len(results) - reused} runs took {run_seconds / 60:.1f} core-minutes of deck time, {reused} reused")

    # read every report, and fail on a run that did not finish
    failures = []
    markers = {"released": {}, "eco": {}}
    dropped = 0
    for result in results:
        name = f"{result['side']} clip {result['clip']}"
        if result["code"] != 0:
            failures.append(f"{name}: the deck did not finish ({result['code']}), see {result['gds'][:-4]}.log")
            continue
        try:
            kept, near = read_markers(result["report"], clips[result["clip"]], die, args.cut)
        except Exception as error:
            failures.append(f"{name}: cannot read {result['report']}: {error}")
            continue
        markers[result["side"]][result["clip"]] = kept
        dropped += near
    if failures:
        for failure in failures:
            say(failure)
        sys.exit(1)
    say(f"{dropped} markers within {args.cut} um of a cut line dropped")

    # compare after with before, by rule and clip
    counts, new = compare(chosen, markers)
    with open(os.path.join(args.work, "counts.txt"), "w") as stream:
        stream.write("# rule, clip, markers before, markers after, written by eco/deck_clips.py\n")
        for rule in sorted(counts):
            for number in sorted(counts[rule]):
                stream.write(f"{rule} {number} {counts[rule][number][0]} {counts[rule][number][1]}\n")
    print(f"{'rule':<24}{'before':>10}{'after':>10}{'clips up':>10}{'clips down':>12}")
    for rule in sorted(counts):
        per_clip = counts[rule].values()
        print(f"{rule:<24}{sum(pair[0] for pair in per_clip):>10}{sum(pair[1] for pair in per_clip):>10}"
              f"{sum(pair[1] > pair[0] for pair in per_clip):>10}{sum(pair[1] < pair[0] for pair in per_clip):>12}")

    say(f"{len(clips)} clips, {clip_area:.0f} um2, {region_area:.0f} um2 of ECO regions, "
        f"{(time.time() - start) / 60:.1f} minutes")

    # fail on any rule with more markers after the ECO in any clip
    grown = [(rule, number, pair) for rule in sorted(counts) for number, pair in sorted(counts[rule].items())
             if pair[1] > pair[0]]
    for rule, number, pair in grown:
        places = [box for new_rule, new_clip, box in new if new_rule == rule and new_clip == number]
        where = ", ".join(f"({box.center().x:.3f}, {box.center().y:.3f})" for box in places[:5])
        say(f"FAIL {rule} in clip {number} {clips[number]}: {pair[0]} before, {pair[1]} after, new at {where}")

    # require the sources unchanged since they were copied
    changed = [source for source, digest in sources.values() if sha256(source) != digest]
    if changed:
        say(f"FAIL the inputs changed during the run ({', '.join(changed)}), so it must be run again")
    if grown or changed:
        sys.exit(1)
    say(f"PASS, no rule has more markers after the ECO in any of the {len(chosen)} clips")


if __name__ == "__main__":
    main()
