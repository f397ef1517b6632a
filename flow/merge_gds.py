# PBCH decoder GDS merge

import os
import re
import sys

import pya

# def_file and gds_file come from the command line (klayout -rd NAME=VALUE)
platform = os.environ["PLATFORM_DIR"]
design = "pbch_decoder"
macros = ["fakeregfile_128x64", "fakeram_256x64", "fakeram7_128x64"]

# Read the DEF with the kit's layer map and every LEF it names
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lefs += [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
print(f"gds: reading {def_file}")
layout.read(def_file, options)
top = layout.cell(design)

# Empty the cells that the LEF outlines made, keeping the router's vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# Read the standard cells' layouts
for vt in ("R", "L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# Copy the design alone into the output
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)

# Check every cell has a layout
# The SRAM and register file macros ship with an abstract only, so they stay empty boxes.
allowed = re.compile(r"fake.*")
errors = 0
for cell in output.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
for cell in output.top_cells():
    if cell.name != design:
        print(f"gds: ERROR {cell.name} is not placed in {design}")
        errors += 1
if errors:
    sys.exit(1)

# Write without time stamps, so that the same DEF always gives the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
print(f"gds: writing {gds_file}")
output.write(gds_file, options)
