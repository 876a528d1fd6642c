# GDS of the routed cluster: wires and vias from the DEF, cells from the kit's GDS and each tile
# from its own GDS
import re
import subprocess
import sys

import pya


def kit_value(name):
    script = f"source flow/kit.tcl\nputs [set {name}]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return result.stdout.split()


technology = pya.Technology()
technology.load(kit_value("kit_layer_map")[0])
options = technology.load_layout_options
# LEF paths are given whole, because the layer map's count from the DEF's folder
options.lefdef_config.lef_files = kit_value("kit_tech_lef") + kit_value("kit_cell_lef") + [tile_lef]

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# The reader flips a tile of the mirrored row about its origin, not about its outline, which
# leaves it a tile height below its place, so each tile is placed again from the DEF.
with open(tile_lef) as lef:
    width, height = map(float, re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", lef.read()).groups())
with open(design) as text:
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text.read()).group(1))
placed = {}
with open(design) as text:
    for line in text:
        match = re.match(r"\s*- (\S+) tile \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;", line)
        if match:
            name, x, y, orientation = match.groups()
            x, y = int(x) / units, int(y) / units
            transforms = {
                "N": pya.DCplxTrans(1, 0, False, x, y),
                "S": pya.DCplxTrans(1, 180, False, x + width, y + height),
                "FS": pya.DCplxTrans(1, 0, True, x, y + height),
                "FN": pya.DCplxTrans(1, 180, True, x + width, y),
            }
            if orientation not in transforms:
                print(f"stream: {name} has the orientation {orientation}", file=sys.stderr)
                sys.exit(1)
            placed[name] = transforms[orientation]
tiles = [instance for instance in top.each_inst() if instance.cell.name == "tile"]
if len(tiles) != len(placed):
    print(f"stream: {len(tiles)} tiles in the layout, {len(placed)} in the DEF", file=sys.stderr)
    sys.exit(1)
for instance in tiles:
    name = instance.property(options.lefdef_config.instance_property_name)
    if name not in placed:
        print(f"stream: a tile of the layout has no name of the DEF ({name})", file=sys.stderr)
        sys.exit(1)
    instance.dcplx_trans = placed[name]

# The DEF's vias keep names of their own, so that the tile's vias, which may share a name
# and differ in size, cannot merge with them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name.startswith("VIA"):
        cell.name = f"cluster_{cell.name}"

# cells and the tile from the DEF hold only their abstracts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("cluster_VIA"):
        cell.clear()

# the tile's GDS fills the tile and the kit cells that it uses, then the kit's GDS fills the
# cells that are still empty
layout.read(tile_gds)
kit = pya.Layout()
for path in kit_value("kit_gds"):
    kit.read(path)
for index in list(top.each_child_cell()):
    cell = layout.cell(index)
    if cell.is_empty() and kit.has_cell(cell.name):
        cell.copy_tree(kit.cell(cell.name))

empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()})
if empty:
    print(f"stream: no layout for {', '.join(empty[:10])}", file=sys.stderr)
    sys.exit(1)

# only the design's tree
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)
if result.top_cells()[0].name != "cluster" or len(result.top_cells()) != 1:
    print("stream: the GDS has no single top cell cluster", file=sys.stderr)
    sys.exit(1)
result.write(output)
print(f"stream: {output}, {result.top_cell().name}, {sum(1 for _ in result.each_cell())} cells")
