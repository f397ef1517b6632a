# A0 and A1 layer XOR

import os
import re
import sys

import pya

# first, second and result come from the command line (klayout -rd NAME=VALUE)
first_path = first
second_path = second
result_path = result
threads = int(os.environ.get("THREADS", "4"))

# Layers above M1 may change in a metal respin; every other layer must not
# A rebuild of a released layout (-rd scope=all) compares every layer.
metal_pattern = re.compile(r"^(M[2-9]|V[1-9]|Pad)$")
every_layer = globals().get("scope", "respin") == "all"
if every_layer:
    metal_pattern = re.compile(r"(?!)")
names = {}
properties = os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyp")
with open(properties) as handle:
    for number, datatype, name in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+(\S+)[^<]*</name>", handle.read()):
        names[(int(number), int(datatype))] = name


def read(path):
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"xor: {path} has {len(tops)} top cells")
    print(f"xor: read {path}, top cell {tops[0].name}", flush=True)
    return layout, tops[0]


layouts = [read(first_path), read(second_path)]
if layouts[0][0].dbu != layouts[1][0].dbu:
    sys.exit("xor: the two files have different database units")

# Gather the layers of both files
layers = set()
for layout, top in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.add((info.layer, info.datatype))
compared = sorted(key for key in layers if not metal_pattern.match(names.get(key, "")))
skipped = sorted(key for key in layers if metal_pattern.match(names.get(key, "")))
print(f"xor: comparing {len(compared)} layers, leaving {len(skipped)} metal and via layers above M1", flush=True)
if every_layer and skipped:
    sys.exit("xor: a layer was left out of an every-layer comparison")


# XOR the merged shapes of each layer, hierarchically
store = pya.DeepShapeStore()
store.threads = threads


def region(layout, top, key):
    index = layout.find_layer(key[0], key[1])
    if index is None:
        return pya.Region(), set()
    shapes = top.begin_shapes_rec(index)
    texts = {(text.string, text.x, text.y) for text in pya.Texts(shapes).each()}
    return pya.Region(shapes, store), texts


differences = 0
lines = ["layer,datatype,name,polygons_first,polygons_second,xor_polygons,texts_first,texts_second,texts_differing"]
for key in compared:
    first_region, first_texts = region(*layouts[0], key)
    second_region, second_texts = region(*layouts[1], key)
    xor = first_region ^ second_region
    count = xor.count()
    text_count = len(first_texts ^ second_texts)
    differences += count + text_count
    name = names.get(key, "unnamed")
    lines.append(f"{key[0]},{key[1]},{name},{first_region.count()},{second_region.count()},{count},"
                 f"{len(first_texts)},{len(second_texts)},{text_count}")
    print(f"xor: {key[0]}/{key[1]} {name}: {count} polygons and {text_count} texts differ", flush=True)

with open(result_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
    handle.write(f"total,,,,,,,,{differences}\n")
print(f"xor: {differences} differences on {len(compared)} layers, written to {result_path}")
sys.exit(1 if differences else 0)
