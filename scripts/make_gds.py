import os
import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavours = ["R", "L", "SL"]
black_boxes = ["fakeregfile_128x64", "fakeram_256x64"]

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# The technology file names its LEF relative to the DEF's folder, so the paths are given in full
# to avoid a GDS without vias.
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours
] + [os.path.join(platform, "lef", f"{name}.lef") for name in black_boxes]
lefdef.macro_resolution_mode = 1

layout = db.Layout()
layout.read(os.path.join(root, def_file), options)
top = layout.top_cell()

# cell layouts
library = db.Layout()
for flavour in flavours:
    library.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))

missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    name = cell.name
    if name in black_boxes:
        cell.clear()
        continue
    source = library.cell(name)
    if source is None:
        if "_ASAP7_75t_" in name:
            missing.append(name)
        continue
    cell.clear()
    cell.copy_tree(source)

if missing:
    raise SystemExit("gds: no layout for " + ", ".join(sorted(set(missing))))

layout.write(os.path.join(root, gds_file))
print(f"gds: {gds_file}, {layout.cells()} cells")
