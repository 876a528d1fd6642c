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
options.lefdef_config.lef_files = kit_value("kit_tech_lef") + kit_value("kit_cell_lef")

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# cells from the DEF hold only their abstracts; the kit's GDS fills them in
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in kit_value("kit_gds"):
    layout.read(path)

empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA")})
if empty:
    print(f"stream: no layout for {', '.join(empty[:10])}", file=sys.stderr)
    sys.exit(1)

# only the design's tree, without the kit's unused cells
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)
result.write(output)
print(f"stream: {output}, {result.top_cell().name}, {sum(1 for _ in result.each_cell())} cells")
