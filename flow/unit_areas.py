"""Standard-cell area by unit, in all and in each lane channel, from a placed DEF.

The layout picture's unit vote gives each cell a unit (a register's hierarchical name, else the
units of the nets on its pins, then of its neighbours). A lane channel is the space between the
two banks of a pair, over the banks' height. The compact derivative's lane and strip widths come
from these figures, measured on the released layout.

python3 flow/unit_areas.py DEF LEF...
"""

import re
import sys
from collections import Counter, defaultdict

def_file, *lef_files = sys.argv[1:]
units = ["u_input", "u_mask", "u_combiner", "u_decoder", "u_results", "u_regs"]
sizes = {}
for lef in lef_files:
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
            macro = None
text = open(def_file).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
instances = {}
for match in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", components, re.M):
    name, master, x, y, orient = match.groups()
    if master.startswith(("FILLER", "DECAP")):
        continue
    if master not in sizes:
        sys.exit(f"unit_areas: no size for {master}")
    width, height = sizes[master]
    instances[name.replace("\\", "")] = (master, int(x) / dbu, int(y) / dbu, width, height)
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
totals = Counter()
for name, (master, x, y, width, height) in instances.items():
    if width <= 5:
        totals[cell_unit.get(name, "other")] += width * height
print("unit_areas: " + ", ".join(f"{unit} {area:.1f}" for unit, area in totals.most_common()) + f" um2; {sum(totals.values()):.1f} in all")
for hypothesis in range(8):
    west = instances.get(f"u_combiner/u_bank_{2 * hypothesis}/u_macro")
    east = instances.get(f"u_combiner/u_bank_{2 * hypothesis + 1}/u_macro")
    if not west or not east:
        sys.exit(f"unit_areas: the banks of hypothesis {hypothesis} are missing")
    x0, x1, y0, y1 = west[1] + west[3], east[1], west[2], west[2] + west[4]
    inside = Counter()
    for name, (master, x, y, width, height) in instances.items():
        if width <= 5 and x0 <= x < x1 and y0 <= y < y1:
            inside[cell_unit.get(name, "other")] += width * height
    area = (x1 - x0) * (y1 - y0)
    print(f"unit_areas: lane {hypothesis} {x1 - x0:.2f} x {y1 - y0:.1f} um, {sum(inside.values()):.0f} of {area:.0f} um2 used: "
          + ", ".join(f"{unit} {a:.0f}" for unit, a in inside.most_common()))
