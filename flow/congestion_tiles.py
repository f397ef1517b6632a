"""Congestion map of a global route, by tile, with the units placed under each tile.

Reads a DEF written after global routing, its route guides and the LEFs. A tile's demand on a
layer is counted as the global router counts it: a run of guide takes one track at every gcell
boundary that it crosses in the layer's direction. Its capacity is the tracks across those
boundaries, less the share under macro obstructions (M1 to M4 over each macro) and under supply
stripes, less the share that global routing keeps back for the detailed router (--adjustment).
Prints the layers' totals and the hottest tiles, with the standard-cell area (um2) of each unit
placed in each tile.

python3 flow/congestion_tiles.py --def D --guides G --lef TECH CELLS... [--tile 5.4] [--top 12]
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--guides", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--adjustment", type=float, default=0.25)
parser.add_argument("--tile", type=float, default=5.4)
parser.add_argument("--top", type=int, default=12)
parser.add_argument("--layers", default="M2,M3,M4,M5,M6,M7")
parser.add_argument("--group", action="append", default=[],
                    help="NAME=PREFIX: also report the tiles holding cells whose names start with PREFIX")
parser.add_argument("--out")
args = parser.parse_args()
layers = args.layers.split(",")
units = ["u_input", "u_mask", "u_combiner", "u_decoder", "u_results", "u_regs"]
lines = []


def say(text):
    lines.append(text)
    print(text)


# Cell sizes and layer directions
sizes = {}
directions = {}
for lef in args.lef:
    macro = None
    layer = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
            macro = None
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
        elif not macro and len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif not macro and layer and len(words) >= 2 and words[0] == "DIRECTION" and words[1] in ("HORIZONTAL", "VERTICAL"):
            directions[layer] = words[1]
            layer = None
missing = [layer for layer in layers if layer not in directions]
if missing:
    sys.exit(f"congestion: no direction for {missing} in the LEFs")

text = open(args.def_file).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / dbu for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

# Track pitch by layer, from the DEF's track statements across the layer's direction; a layer
# with several patterns of one step (M2 has seven a row) has that step over their number
patterns = defaultdict(list)
for axis, step, layer in re.findall(r"TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\S+)", text):
    across = "Y" if directions.get(layer) == "HORIZONTAL" else "X"
    if axis == across:
        patterns[layer].append(int(step) / dbu)
pitches = {}
for layer, steps in patterns.items():
    if len(set(steps)) != 1:
        sys.exit(f"congestion: {layer} has track patterns of different steps")
    pitches[layer] = steps[0] / len(steps)
missing = [layer for layer in layers if layer not in pitches]
if missing:
    sys.exit(f"congestion: no tracks for {missing} in the DEF")

columns = int((die[2] - die[0]) / args.tile) + 1
rows = int((die[3] - die[1]) / args.tile) + 1
demand = defaultdict(float)
blocked = defaultdict(float)


def spread(box, weight_of, table):
    """Add weight_of(overlap box) to every tile that box overlaps."""
    x0, y0, x1, y1 = box
    for column in range(max(0, int(x0 / args.tile)), min(columns, int(x1 / args.tile) + 1)):
        for row in range(max(0, int(y0 / args.tile)), min(rows, int(y1 / args.tile) + 1)):
            ox0 = max(x0, column * args.tile)
            ox1 = min(x1, (column + 1) * args.tile)
            oy0 = max(y0, row * args.tile)
            oy1 = min(y1, (row + 1) * args.tile)
            if ox1 > ox0 and oy1 > oy0:
                table[(column, row)] += weight_of(ox0, oy0, ox1, oy1)


# Components: macros block M1 to M4 over their outline
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
instances = {}
for match in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", components, re.M):
    name, master, x, y, orient = match.groups()
    if master not in sizes:
        sys.exit(f"congestion: no size for {master}")
    width, height = sizes[master]
    x, y = int(x) / dbu, int(y) / dbu
    instances[name.replace("\\", "")] = (master, x, y, width, height)
    if width > 5:
        for layer in layers:
            if layer in ("M2", "M3", "M4"):
                spread((x, y, x + width, y + height), lambda a, b, c, d: (c - a) * (d - b), blocked.setdefault(layer, defaultdict(float)))

# Supply stripes block their width and a spacing each side
special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
for layer, width, xa, ya, xb, yb in re.findall(r"(M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", special):
    if layer not in layers:
        continue
    width = int(width) / dbu + pitches[layer]
    xa, ya = int(xa) / dbu, int(ya) / dbu
    xb = xa if xb == "*" else int(xb) / dbu
    yb = ya if yb == "*" else int(yb) / dbu
    box = (min(xa, xb) - width / 2, min(ya, yb) - width / 2, max(xa, xb) + width / 2, max(ya, yb) + width / 2)
    spread(box, lambda a, b, c, d: (c - a) * (d - b), blocked.setdefault(layer, defaultdict(float)))

# Guides: as the global router counts demand, a run of guide on a layer takes one track at
# every boundary between two gcells that it crosses in the layer's direction. The gcell is the
# guides' commonest short side.
runs = []
short_sides = Counter()
with open(args.guides) as guides:
    for line in guides:
        words = line.split()
        if len(words) != 5 or words[4] not in layers:
            continue
        x0, y0, x1, y1 = (int(v) for v in words[:4])
        runs.append((words[4], x0, y0, x1, y1))
        short_sides[min(x1 - x0, y1 - y0)] += 1
if not runs:
    sys.exit("congestion: no guides on the layers")
guide_count = len(runs)
gcell = short_sides.most_common(1)[0][0] / dbu
for layer, x0, y0, x1, y1 in runs:
    table = demand.setdefault(layer, defaultdict(float))
    x0, y0, x1, y1 = x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu
    if directions[layer] == "HORIZONTAL":
        lanes = max(1, round((y1 - y0) / gcell))
        for step in range(1, round((x1 - x0) / gcell)):
            x = x0 + step * gcell
            table[(min(columns - 1, int(x / args.tile)), min(rows - 1, int((y0 + y1) / 2 / args.tile)))] += lanes
    else:
        lanes = max(1, round((x1 - x0) / gcell))
        for step in range(1, round((y1 - y0) / gcell)):
            y = y0 + step * gcell
            table[(min(columns - 1, int((x0 + x1) / 2 / args.tile)), min(rows - 1, int(y / args.tile)))] += lanes

# Units of the cells, as the layout picture gives them: the hierarchical name of a register,
# else the units of the nets on its pins, then of its neighbours
nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
neighbours = defaultdict(list)
net_units = defaultdict(Counter)
for block in nets.split(";\n"):
    head = block.split("+", 1)[0]
    name_match = re.match(r"\s*- (\S+)", head)
    if not name_match:
        continue
    members = [m.replace("\\", "") for m in re.findall(r"\( (\S+) \S+ \)", head)]
    members = [m for m in members if m in instances]
    if len(members) < 2 or len(members) > 32:
        continue
    net_name = name_match.group(1).replace("\\", "")
    for member in members:
        neighbours[member].extend(o for o in members if o != member)
        for unit in units:
            if net_name.startswith(unit + "/") or net_name.startswith(unit + "."):
                net_units[member][unit] += 1
cell_unit = {}
for name, (master, *_) in instances.items():
    if sizes[master][0] > 5:
        continue
    unit = next((u for u in units if name.startswith(u + "/") or name.startswith(u + ".")), None)
    if unit is None and net_units[name]:
        unit = net_units[name].most_common(1)[0][0]
    if unit:
        cell_unit[name] = unit
for _ in range(8):
    found = {}
    for name in instances:
        if name in cell_unit or name.startswith(("spare", "TAP", "PHY")):
            continue
        votes = Counter(cell_unit[o] for o in neighbours[name] if o in cell_unit)
        if votes:
            found[name] = votes.most_common(1)[0][0]
    cell_unit.update(found)
    if not found:
        break
tile_units = defaultdict(Counter)
for name, (master, x, y, width, height) in instances.items():
    if width > 5:
        continue
    column, row = int((x + width / 2) / args.tile), int((y + height / 2) / args.tile)
    tile_units[(column, row)][cell_unit.get(name, "other")] += width * height

# Capacity and usage
area = args.tile * args.tile
say(f"congestion: {guide_count} guides, gcells of {gcell:.3f} um, tiles of {args.tile} um, {args.adjustment:.2f} of tracks kept back")
ratios = {}
for layer in layers:
    total_demand = total_capacity = 0.0
    for column in range(columns):
        for row in range(rows):
            tile = (column, row)
            free = max(0.0, 1.0 - blocked.get(layer, {}).get(tile, 0.0) / area)
            # boundaries in the tile times the tracks across each
            capacity = (args.tile / gcell) ** 2 * gcell / pitches[layer] * free * (1.0 - args.adjustment)
            used = demand.get(layer, {}).get(tile, 0.0)
            total_demand += used
            total_capacity += capacity
            ratios.setdefault(tile, {})[layer] = (used, capacity)
    say(f"congestion: {layer} {directions[layer].lower():10s} pitch {pitches[layer]:.3f} um, demand {100 * total_demand / total_capacity:5.1f}% of capacity")
scores = []
for tile, by_layer in ratios.items():
    used = sum(u for u, c in by_layer.values())
    capacity = sum(c for u, c in by_layer.values())
    if capacity <= 0:
        continue
    worst_layer = max(by_layer, key=lambda l: by_layer[l][0] / by_layer[l][1] if by_layer[l][1] > 0 else 0)
    scores.append((used / capacity, tile, worst_layer, by_layer))
scores.sort(reverse=True)
say(f"congestion: hottest tiles (all layers; the fullest layer; standard-cell area by unit)")
for share, (column, row), worst, by_layer in scores[: args.top]:
    used, capacity = by_layer[worst]
    mix = ", ".join(f"{unit} {a:.0f}" for unit, a in tile_units[(column, row)].most_common(3))
    say(f"congestion: x {column * args.tile:6.1f} y {row * args.tile:6.1f}: {100 * share:5.1f}%; {worst} {100 * used / capacity:5.1f}%; {mix or 'no cells'}")
# Areas of interest: the tiles of each named group of cells, and the lane channels between the
# two banks of each pair (found by the bank macros' names)
share_of = {tile: share for share, tile, *_ in scores}
def report_area(label, tiles):
    shares = [share_of[tile] for tile in tiles if tile in share_of]
    if not shares:
        say(f"congestion: {label}: no tile")
        return
    say(f"congestion: {label}: {len(shares)} tiles, mean {100 * sum(shares) / len(shares):.1f}%, "
        f"most {100 * max(shares):.1f}%")
for group in args.group:
    label, prefix = group.split("=", 1)
    tiles = set()
    for name, (master, x, y, width, height) in instances.items():
        if name.startswith(prefix) and width <= 5:
            tiles.add((int((x + width / 2) / args.tile), int((y + height / 2) / args.tile)))
    report_area(f"{label} ({prefix}*)", tiles)
lane_tiles = set()
for hypothesis in range(8):
    west = instances.get(f"u_combiner/u_bank_{2 * hypothesis}/u_macro")
    east = instances.get(f"u_combiner/u_bank_{2 * hypothesis + 1}/u_macro")
    if not west or not east:
        continue
    x0, x1 = west[1] + west[3], east[1]
    y0, y1 = west[2], west[2] + west[4]
    for column in range(int(x0 / args.tile), int(x1 / args.tile) + 1):
        for row in range(int(y0 / args.tile), int(y1 / args.tile) + 1):
            if (column + 0.5) * args.tile > x0 and (column + 0.5) * args.tile < x1:
                lane_tiles.add((column, row))
report_area("lane channels", lane_tiles)
over = sum(1 for share, *_ in scores if share > 0.9)
say(f"congestion: {over} of {len(scores)} tiles above 90% over all layers")
if args.out:
    open(args.out, "w").write("\n".join(lines) + "\n")
