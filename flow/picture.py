# PBCH decoder floorplan picture

import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

def_file, picture, *lef_files = sys.argv[1:]

units = ["u_input", "u_mask", "u_combiner", "u_decoder", "u_results", "u_regs"]
unit_colors = [0x4f8fd8, 0x58b8b0, 0xe8a33c, 0x9a6fc8, 0x5fae4f, 0xd8607a]
coarse_gates = ["u_cg_front", "u_cg_combiner", "u_cg_decoder"]

# Read cell sizes
sizes = {}
for lef in lef_files:
    master = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))
            master = None
print(f"picture: {len(sizes)} cell sizes from {len(lef_files)} LEF files")

# Read the DEF
text = open(def_file).read()
units_per_micron = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units_per_micron for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
instances = {}
for match in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", components, re.M):
    name, master, x, y, orient = match.groups()
    if master.startswith("FILLER") or master.startswith("DECAP"):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    instances[name.replace("\\", "")] = (master, int(x) / units_per_micron, int(y) / units_per_micron, width, height)
print(f"picture: {len(instances)} placed instances")

pins = []
pin_section = text[text.index("\nPINS"):text.index("\nEND PINS")]
for block in re.split(r"\n\s*- ", pin_section)[1:]:
    if "USE POWER" in block or "USE GROUND" in block:
        continue
    placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
    if placed:
        pins.append((int(placed.group(1)) / units_per_micron, int(placed.group(2)) / units_per_micron))
print(f"picture: {len(pins)} signal pins")
if not pins:
    sys.exit("picture: no signal pin found")

# Collect the nets of each instance
# Nets with many pins (clocks, resets, scan enable) say nothing about a cell's unit.
nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
neighbours = defaultdict(list)
net_units = defaultdict(Counter)
for block in nets.split(";\n"):
    head = block.split("+", 1)[0]
    name_match = re.match(r"\s*- (\S+)", head)
    if not name_match:
        continue
    members = [member.replace("\\", "") for member in re.findall(r"\( (\S+) \S+ \)", head)]
    members = [member for member in members if member in instances]
    if len(members) < 2 or len(members) > 32:
        continue
    net_name = name_match.group(1).replace("\\", "")
    for member in members:
        neighbours[member].extend(other for other in members if other != member)
        for unit in units:
            if net_name.startswith(unit + "/") or net_name.startswith(unit + "."):
                net_units[member][unit] += 1

# Give each cell a unit
# Synthesis keeps the hierarchical name of registers only, so a cell without one takes the unit
# of the nets on its pins, and then of its neighbours, a round at a time.
def own_unit(name):
    for unit in units:
        if name.startswith(unit + "/") or name.startswith(unit + "."):
            return unit
    return None

cell_unit = {}
for name, (master, *_) in instances.items():
    if master in sizes and sizes[master][0] > 5:
        continue
    unit = own_unit(name)
    if unit is None and net_units[name]:
        unit = net_units[name].most_common(1)[0][0]
    if unit:
        cell_unit[name] = unit
for round_index in range(8):
    found = {}
    for name in instances:
        if name in cell_unit or name.startswith("spare") or name.startswith("TAP") or name.startswith("PHY"):
            continue
        votes = Counter(cell_unit[other] for other in neighbours[name] if other in cell_unit)
        if votes:
            found[name] = votes.most_common(1)[0][0]
    cell_unit.update(found)
    print(f"picture: round {round_index + 1}, {len(found)} more cells given a unit")
    if not found:
        break

# Build a drawing
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
unit_layers = [layout.layer(10 + index, 0) for index in range(len(units))]
other_layer = layout.layer(20, 0)
spare_layer = layout.layer(21, 0)
macro_layer = layout.layer(30, 0)
gate_layer = layout.layer(31, 0)
die_layer = layout.layer(40, 0)
pin_layer = layout.layer(41, 0)
label_layer = layout.layer(50, 0)

def box(x, y, width, height):
    return db.DBox(x, y, x + width, y + height)

font = db.TextGenerator.generators()[0]

def label(string, x, y, size, align="center"):
    region = font.text(string, layout.dbu, size / 0.8)
    bounds = region.bbox()
    left = {"left": 0, "center": -bounds.width() // 2, "right": -bounds.width()}[align]
    shift = db.Vector(round(x / layout.dbu) - bounds.left + left, round(y / layout.dbu) - bounds.bottom - bounds.height() // 2)
    top.shapes(label_layer).insert(region.moved(shift))

# Draw the cells
counts = Counter()
for name, (master, x, y, width, height) in instances.items():
    if width > 5:
        continue
    if name.startswith("spare"):
        top.shapes(spare_layer).insert(box(x, y, width, height))
        counts["spare"] += 1
    elif name in cell_unit:
        top.shapes(unit_layers[units.index(cell_unit[name])]).insert(box(x, y, width, height))
        counts[cell_unit[name]] += 1
    else:
        top.shapes(other_layer).insert(box(x, y, width, height))
        counts["other"] += 1
for key, count in sorted(counts.items()):
    print(f"picture: {count} cells drawn as {key}")

# Mark the coarse clock gates
for gate in coarse_gates:
    match = [name for name in instances if name.startswith(gate + "/") or name.startswith(gate + ".")]
    if not match:
        sys.exit(f"picture: coarse clock gate {gate} not found")
    master, x, y, width, height = instances[match[0]]
    top.shapes(gate_layer).insert(db.DBox(x - 1.2, y - 1.2, x + width + 1.2, y + height + 1.2))
gate_x = sum(instances[[n for n in instances if n.startswith(g + "/")][0]][1] for g in coarse_gates) / 3
gate_y = max(instances[[n for n in instances if n.startswith(g + "/")][0]][2] for g in coarse_gates)
label("CLOCK GATES", gate_x, gate_y + 4.5, 3.4)

# Draw and label the macros
# Bank 2h + context[1] holds hypothesis h, so banks 2h and 2h + 1 form the pair of h.
macro_count = 0
pair_boxes = defaultdict(list)
for name, (master, x, y, width, height) in instances.items():
    if width <= 5:
        continue
    macro_count += 1
    top.shapes(macro_layer).insert(box(x, y, width, height))
    bank = re.match(r"u_combiner/u_bank_(\d+)/", name)
    memory = re.match(r"u_decoder/u_llr_mem_(\w)/", name)
    if bank:
        pair_boxes[int(bank.group(1)) // 2].append(box(x, y, width, height))
    elif memory:
        label(f"MEM {memory.group(1).upper()}", x + width / 2, y + height / 2, 3.8)
    else:
        sys.exit(f"picture: macro {name} belongs to no group")
for hypothesis, boxes in sorted(pair_boxes.items()):
    pair = boxes[0] + boxes[1]
    label(f"H{hypothesis}", pair.center().x, pair.center().y, 5.0)
print(f"picture: {macro_count} macros, {len(pair_boxes)} bank pairs")
if macro_count != 19 or len(pair_boxes) != 8:
    sys.exit("picture: expected 19 macros in 8 bank pairs and 3 SRAMs")

# Draw the die and mark the pin sides
top.shapes(die_layer).insert(db.DBox(die[0], die[1], die[2], die[3]))
for x, y in pins:
    if x <= die[0] + 1:
        top.shapes(pin_layer).insert(db.DBox(x - 2.5, y - 0.3, x, y + 0.3))
    elif x >= die[2] - 1:
        top.shapes(pin_layer).insert(db.DBox(x, y - 0.3, x + 2.5, y + 0.3))
    else:
        top.shapes(pin_layer).insert(db.DBox(x - 0.3, y - 2.5, x + 0.3, y + 2.5))
west_y = sum(y for x, y in pins if x <= die[0] + 1) / max(1, sum(1 for x, y in pins if x <= die[0] + 1))
east_y = sum(y for x, y in pins if x >= die[2] - 1) / max(1, sum(1 for x, y in pins if x >= die[2] - 1))
for index, line in enumerate(["WEST PINS", "LLR STREAM", "CLK, RST_N", "SCAN IN"]):
    label(line, die[0] - 4, west_y + 7.5 - index * 5, 3.4, "right")
for index, line in enumerate(["EAST PINS", "RESULTS", "REGISTER PORT", "REG_CLK", "SCAN OUT"]):
    label(line, die[2] + 4, east_y + 10 - index * 5, 3.4, "left")

# Place the legend
legend_y = die[1] - 8
names = ["U_INPUT", "U_MASK", "U_COMBINER", "U_DECODER", "U_RESULTS", "U_REGS", "OTHER", "SPARE"]
widths = [5.5 + len(name) * 0.6 * 3.4 / 0.8 + 6 for name in names]
x = (die[0] + die[2]) / 2 - sum(widths) / 2
for index, name in enumerate(names):
    layer = unit_layers[index] if index < len(units) else (other_layer if name == "OTHER" else spare_layer)
    top.shapes(layer).insert(db.DBox(x, legend_y - 2, x + 4, legend_y + 2))
    label(name, x + 5.5, legend_y, 3.4, "left")
    x += widths[index]

# Set the colours
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

def style(layer_index, fill, frame, dither=0, width=1):
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer_index).layer}/0"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)

for index, layer in enumerate(unit_layers):
    style(layer, unit_colors[index], unit_colors[index])
style(other_layer, 0xc8c8c8, 0xc8c8c8)
style(spare_layer, 0x202020, 0x202020)
style(macro_layer, 0xf4f0e6, 0x404040, 0, 2)
style(gate_layer, 0xff0000, 0xd00000, 1, 2)
style(die_layer, 0xffffff, 0x000000, 1, 2)
style(pin_layer, 0x000000, 0x000000)
style(label_layer, 0x202020, 0x202020)

# Write the picture
view.zoom_box(db.DBox(die[0] - 42, die[1] - 13, die[2] + 42, die[3] + 2))
view.save_image(picture, 1000, 590)
print(f"picture: wrote {picture}")
