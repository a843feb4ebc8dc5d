# GDS of a routed design: its DEF, with the layouts of its cells and macros
# in place of their LEF views
#
# klayout -zz -r flow/gds.py -rd def_file=DEF -rd out=GDS -rd top=NAME -rd layer_map=MAP
#   -rd lefs="TECH CELLS" -rd layouts="CELLS" -rd lef_dirs="DIRS" -rd gds_dirs="DIRS"

import os
import re
import sys

import klayout.db as db

text = open(def_file).read()
components = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS")[0]
masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.M))

# Macros take the first view found, in the order of the folders given. The
# reader takes relative paths from the DEF's folder, so all are made absolute.
lef_files = [os.path.abspath(file) for file in lefs.split()]
layout_files = [os.path.abspath(file) for file in layouts.split()]
lef_text = "\n".join(open(lef).read() for lef in lef_files)
cells = set(re.findall(r"^\s*MACRO\s+(\S+)", lef_text, re.M))
# Blocks of the design's own come as whole layouts after the cells'.
given = set()
for file in layout_files[1:]:
    probe = db.Layout()
    probe.read(file)
    given |= {cell.name for cell in probe.top_cells()}
for name in sorted(masters - cells):
    found = [os.path.abspath(os.path.join(folder, name + ".lef")) for folder in lef_dirs.split()
             if os.path.exists(os.path.join(folder, name + ".lef"))]
    if not found:
        sys.exit(f"gds: no LEF view of {name}")
    lef_files.append(found[0])
    lef_text += open(found[0]).read()
    if name in given:
        continue
    found = [os.path.abspath(os.path.join(folder, name + ".gds")) for folder in gds_dirs.split()
             if os.path.exists(os.path.join(folder, name + ".gds"))]
    if not found:
        sys.exit(f"gds: no layout of {name}")
    layout_files.append(found[0])
    print(f"gds: {name} from {lef_files[-1]} and {found[0]}")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.read_lef_with_def = False
config.lef_files = lef_files
config.macro_layout_files = layout_files
# Every cell and macro comes from its layout, never from its LEF's shapes.
config.macro_resolution_mode = 2
config.dbu = 0.001

layout = db.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds: no cell {top} in {def_file}")

empty = sorted(name for name in masters if layout.cell(name) is None or layout.cell(name).is_empty())
for name in empty:
    print(f"gds: {name} has no layout")

# Vias: each one that the DEF places must stand in the top cell.
via_names = set(re.findall(r"^\s*VIA\s+(\S+)", lef_text, re.M | re.I))
if "\nVIAS" in text:
    via_names |= set(re.findall(r"^\s*-\s+(\S+)", text.split("\nVIAS", 1)[1].split("END VIAS")[0], re.M))
placed = 0
for section in ("SPECIALNETS", "NETS"):
    body = text.split(f"\n{section} ", 1)[1].split(f"END {section}")[0]
    for match in re.finditer(r"\)\s+(\S+)(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?", body):
        if match.group(1) in via_names:
            placed += int(match.group(2) or 1) * int(match.group(3) or 1)
streamed = 0
for instance in top_cell.each_inst():
    if instance.cell.name in masters:
        continue
    streamed += instance.size() if instance.is_regular_array() else 1
print(f"gds: {placed} vias in the DEF, {streamed} via instances in the top cell")

# Pins: each port's shapes go to the pin datatype (2) of its layer, and its
# name to the text datatype (25).
pins = {}
labels = {}
for info in layout.layer_infos():
    count = top_cell.shapes(layout.layer(info)).size()
    if info.datatype == 2 and count:
        pins[info.layer] = count
    if info.datatype == 25 and count:
        labels[info.layer] = count
print("gds: pin shapes " + ", ".join(f"{layer}/2 {count}" for layer, count in sorted(pins.items())))
print("gds: pin labels " + ", ".join(f"{layer}/25 {count}" for layer, count in sorted(labels.items())))

# no time stamp, so that the same design streams to the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print(f"gds: wrote {out}, {len(masters)} masters, {len(empty)} without a layout")
if empty or streamed != placed:
    sys.exit(1)
