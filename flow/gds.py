import os
import sys

import pya

build_dir = os.path.abspath(os.environ["BUILD_DIR"])
platform_dir = os.path.abspath(os.environ["PLATFORM_DIR"])
design = "lairg_spd"
macros = ["fakeram_256x64", "fakeram_256x128", "fakeram7_2048x39"]
flavours = ["R", "L", "SL"]

# the platform's layer map and options, with LEF paths made absolute
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform_dir, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in flavours]
lefs += [os.path.join(platform_dir, "lef", f"{macro}.lef") for macro in macros]
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(os.path.join(build_dir, "6_final.def"), options)
top = layout.cell(design)

# standard cells take the library's layout; the SRAMs have none in the kit, so they keep their LEF pins
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_") or cell.name in macros:
        continue
    cell.clear()
for vt in flavours:
    layout.read(os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# only the design's own tree goes out
stream = pya.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(design)
stream_top.copy_tree(layout.cell(design))

errors = 0
for cell in stream.each_cell():
    if cell.is_empty():
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(1)

stream.write(os.path.join(build_dir, "6_final.gds"))
print(f"6_final.gds: {sum(1 for _ in stream.each_cell())} cells, top {design}")
