#!/usr/bin/env python3
"""Holds a level's hand-off LEF to its GDS, and its pins to the edges of the floorplan."""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from decimal import Decimal

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Report, plan_values  # noqa: E402

TRACK = re.compile(r"^trk_([nesw])_(in|out)(\[\d+\])?$")
TRACK_LAYERS = {"n": "M3", "s": "M3", "e": "M4", "w": "M4"}
SUPPLY_USES = ("POWER", "GROUND")


class LefError(Exception):
    pass


class Macro:
    def __init__(self):
        self.name = None
        self.foreign = None
        self.size = None
        self.origin = (Decimal(0), Decimal(0))
        self.pins = {}
        self.obstructions = {}


def read_lef(path):
    macros = []
    macro = pin = None
    section = None
    layer = None
    with open(path) as handle:
        lines = handle.readlines()
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        unparsed = LefError(f"{path}:{number}: unparsed line: {raw.strip()}")
        words = line.rstrip(";").split()
        keyword = words[0]

        # library
        if macro is None:
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and line.endswith(";"):
                continue
            if line == "UNITS":
                section = "units"
                continue
            if section == "units":
                if re.fullmatch(r"DATABASE MICRONS \d+ ;", line):
                    continue
                if line == "END UNITS":
                    section = None
                    continue
                raise unparsed
            if keyword == "MACRO" and len(words) == 2:
                macro = Macro()
                macro.name = words[1]
                continue
            if line == "END LIBRARY":
                continue
            raise unparsed

        # pin and obstruction geometry
        if section in ("port", "obs"):
            if keyword == "LAYER" and len(words) == 2:
                layer = words[1]
                continue
            if keyword == "RECT" and layer and line.endswith(";"):
                values = words[1:]
                if len(values) != 4:
                    raise unparsed
                try:
                    x0, y0, x1, y1 = (Decimal(value) for value in values)
                except ArithmeticError:
                    raise unparsed from None
                rect = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                target = pin["shapes"] if section == "port" else macro.obstructions
                target.setdefault(layer, []).append(rect)
                continue
            if line == "END":
                section = "pin" if section == "port" else None
                layer = None
                continue
            raise unparsed

        if section == "pin":
            if keyword in ("DIRECTION", "SHAPE") and len(words) == 2 and line.endswith(";"):
                continue
            if keyword == "USE" and len(words) == 2 and line.endswith(";"):
                pin["use"] = words[1]
                continue
            if line == "PORT":
                section = "port"
                continue
            if line == f"END {pin['name']}":
                section = None
                pin = None
                continue
            raise unparsed

        # macro
        if keyword == "FOREIGN" and len(words) in (2, 4) and line.endswith(";"):
            macro.foreign = (words[1], tuple(Decimal(value) for value in words[2:4]) or (Decimal(0), Decimal(0)))
        elif keyword == "CLASS" and line.endswith(";"):
            pass
        elif keyword == "SYMMETRY" and line.endswith(";"):
            pass
        elif re.fullmatch(r"SIZE \S+ BY \S+ ;", line):
            macro.size = (Decimal(words[1]), Decimal(words[3]))
        elif re.fullmatch(r"ORIGIN \S+ \S+ ;", line):
            macro.origin = (Decimal(words[1]), Decimal(words[2]))
        elif keyword == "PIN" and len(words) == 2:
            if words[1] in macro.pins:
                raise LefError(f"{path}:{number}: pin {words[1]} given twice")
            pin = {"name": words[1], "use": "SIGNAL", "shapes": {}}
            macro.pins[words[1]] = pin
            section = "pin"
        elif line == "OBS":
            section = "obs"
        elif line == f"END {macro.name}":
            macros.append(macro)
            macro = None
        else:
            raise unparsed
    if macro is not None or section is not None:
        raise LefError(f"{path}: ends inside {'MACRO ' + macro.name if macro else section}")
    return macros


def layer_map(path):
    # the LEF/DEF reader's map, which the stream scripts load with the technology
    tree = ElementTree.parse(path)
    text = tree.findtext("reader-options/lefdef/layer-map") or ""
    entries = re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", text)
    if not entries:
        raise ValueError(f"{path}: no LEF/DEF layer map")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


def kit_layer_map():
    script = "source flow/kit.tcl\nputs $kit_layer_map\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return result.stdout.strip()


def to_dbu(value, dbu):
    steps = value / Decimal(str(dbu))
    if steps != steps.to_integral_value():
        raise ValueError(f"{value} um is off the GDS grid of {dbu} um")
    return int(steps)


def box_of(rect, dbu):
    return tuple(to_dbu(value, dbu) for value in rect)


def text_of(box, dbu):
    return "(" + " ".join(f"{value * dbu:.3f}" for value in box) + ")"


def plain(name):
    return name.replace("\\", "")


def compare(report, level, macro, layout, layers):
    dbu = layout.dbu
    top = layout.top_cells()[0]
    width, height = macro.size

    # outline
    report.check(macro.name == level and top.name == level and macro.foreign and macro.foreign[0] == level,
                 f"{level}: LEF macro {macro.name}, FOREIGN {macro.foreign[0] if macro.foreign else None} and GDS top "
                 f"cell {top.name} name the level")
    report.check(macro.origin == (0, 0) and (macro.foreign is None or macro.foreign[1] == (0, 0)),
                 f"{level}: LEF origin and FOREIGN point at (0, 0)", f"ORIGIN {macro.origin}, FOREIGN {macro.foreign}")
    outline_layer = layout.find_layer(*layers["DIEAREA"])
    outlines = [] if outline_layer is None else [shape.bbox() for shape in top.shapes(outline_layer).each()]
    outline = box_of((macro.origin[0], macro.origin[1], macro.origin[0] + width, macro.origin[1] + height), dbu)
    found = [(box.left, box.bottom, box.right, box.top) for box in outlines]
    report.check(found == [outline],
                 f"{level}: LEF SIZE {width} BY {height} at the origin equals the GDS PR boundary "
                 f"(DIEAREA {layers['DIEAREA'][0]}/{layers['DIEAREA'][1]} in the top cell)",
                 ", ".join(str(box.to_dtype(dbu)) for box in outlines) or "no boundary shape")
    bounds = top.bbox()
    report.check(bounds.left >= outline[0] and bounds.bottom >= outline[1] and bounds.right <= outline[2]
                 and bounds.top <= outline[3],
                 f"{level}: GDS bounding box of the top cell {bounds.to_dtype(dbu)} lies within the LEF outline")
    outside = [f"{name} on {layer}" for name, pin in macro.pins.items() for layer, rects in pin["shapes"].items()
               for rect in rects if not inside(box_of(rect, dbu), outline)]
    outside += [f"OBS on {layer}" for layer, rects in macro.obstructions.items() for rect in rects
                if not inside(box_of(rect, dbu), outline)]
    report.check(not outside, f"{level}: every LEF pin and obstruction rectangle lies within the outline",
                 ", ".join(outside[:5]))

    # pins against pin shapes and labels
    shapes, labels, odd = {}, {}, []
    for name, (layer, datatype) in layers.items():
        match = re.fullmatch(r"(M\d+)\.(PIN|LABEL)", name)
        index = layout.find_layer(layer, datatype)
        if not match or index is None:
            continue
        metal, purpose = match.groups()
        for shape in top.shapes(index).each():
            if purpose == "LABEL" and shape.is_text():
                labels.setdefault(metal, []).append([plain(shape.text_string), shape.text.x, shape.text.y, False])
            elif purpose == "PIN" and not shape.is_text():
                polygon = shape.polygon
                if polygon is None or not polygon.is_box():
                    odd.append(f"{metal} {shape}")
                    continue
                box = polygon.bbox()
                key = (box.left, box.bottom, box.right, box.top)
                shapes.setdefault(metal, {}).setdefault(key, 0)
                shapes[metal][key] += 1
    claimed = {metal: dict.fromkeys(boxes, 0) for metal, boxes in shapes.items()}

    unmapped, unmatched, unlabelled = [], [], []
    rect_count = 0
    for name, pin in macro.pins.items():
        labelled = False
        for layer, rects in pin["shapes"].items():
            if f"{layer}.PIN" not in layers or f"{layer}.LABEL" not in layers:
                unmapped.append(f"{name} on {layer}")
                continue
            for rect in rects:
                rect_count += 1
                key = box_of(rect, dbu)
                if key in shapes.get(layer, {}):
                    claimed[layer][key] += 1
                else:
                    unmatched.append(f"{name} {layer} {text_of(key, dbu)}")
                for label in labels.get(layer, []):
                    if label[0] == plain(name) and key[0] <= label[1] <= key[2] and key[1] <= label[2] <= key[3]:
                        label[3] = True
                        labelled = True
        if not labelled:
            unlabelled.append(name)
    report.check(not unmapped, f"{level}: every LEF pin layer has a pin and a label layer in the layer map",
                 ", ".join(unmapped[:5]))
    report.check(not unmatched, f"{level}: every LEF pin rectangle ({rect_count}, of {len(macro.pins)} pins) is a GDS "
                 f"pin shape of the same box on that layer", f"{len(unmatched)} without: " + ", ".join(unmatched[:5]))
    report.check(not unlabelled, f"{level}: every LEF pin has a GDS label of its name on that layer within its "
                 f"rectangle", f"{len(unlabelled)} without: " + ", ".join(unlabelled[:5]))
    extra = [f"{metal} {text_of(key, dbu)}" for metal, boxes in claimed.items() for key, count in boxes.items()
             if count == 0]
    shape_count = sum(sum(boxes.values()) for boxes in shapes.values())
    report.check(not extra and not odd, f"{level}: every GDS pin shape of the top cell ({shape_count}) is a LEF pin "
                 f"rectangle", ", ".join((odd + extra)[:5]))
    stray = [f"{label[0]} on {metal}" for metal, found in labels.items() for label in found if not label[3]]
    label_count = sum(len(found) for found in labels.values())
    report.check(not stray, f"{level}: every GDS label of the top cell ({label_count}) lies on a LEF pin of its name",
                 ", ".join(stray[:5]))

    # obstructions
    # Drawn metal of every cell under the top, flattened, must lie within the union of the LEF's
    # obstructions and pins on that layer. Via and implant layers are left out: the LEF gives no
    # via obstruction, and the layer map has no GDS layer for the implants.
    for layer in sorted(macro.obstructions, key=natural):
        if layer not in layers:
            print(f"note {level}: obstruction on {layer} not compared, the layer map has no GDS layer for it")
    metals = sorted((name for name in layers if re.fullmatch(r"M\d+", name)), key=natural)
    for metal in metals:
        index = layout.find_layer(*layers[metal])
        cover = [box_of(rect, dbu) for rect in macro.obstructions.get(metal, [])]
        pins = [box_of(rect, dbu) for pin in macro.pins.values() for rect in pin["shapes"].get(metal, [])]
        where = f"{layers[metal][0]}/{layers[metal][1]}"
        if index is None or top.bbox_per_layer(index).empty():
            report.check(True, f"{level}: {metal} ({where}) holds no metal, {len(cover)} obstruction rectangles")
            continue
        extent = top.bbox_per_layer(index)
        key = (extent.left, extent.bottom, extent.right, extent.top)
        if any(inside(key, box) for box in cover):
            report.check(True, f"{level}: {metal} ({where}) metal within one LEF obstruction rectangle "
                               f"({len(cover)} on {metal}), extent {extent.to_dtype(dbu)}")
            continue
        metal_region = db.Region(top.begin_shapes_rec(index))
        covered = db.Region()
        for box in cover + pins:
            covered.insert(db.Box(*box))
        left = metal_region - covered
        area = left.area() * dbu * dbu
        report.check(left.is_empty(), f"{level}: {metal} ({where}) metal within the LEF obstructions and pins "
                                      f"({len(cover)} and {len(pins)} rectangles)",
                     f"{area:.4f} um2 uncovered, within {left.bbox().to_dtype(dbu)}")


def inside(box, outer):
    return box[0] >= outer[0] and box[1] >= outer[1] and box[2] <= outer[2] and box[3] <= outer[3]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def check_edges(report, level, macro, plan):
    width, height = macro.size
    low = round(Decimal(plan["band_ns"] + plan["tile_side"]), 3)
    high = round(low + Decimal(plan["spine_height"]), 3)
    wrong_track, wrong_layer, wrong_other = [], [], []
    tracks = others = 0
    for name, pin in macro.pins.items():
        if pin["use"] in SUPPLY_USES:
            continue
        rects = [(layer, rect) for layer, found in pin["shapes"].items() for rect in found]
        track = TRACK.match(plain(name))
        if track:
            tracks += 1
            side = track.group(1)
            for layer, rect in rects:
                if edge(rect, width, height) != side:
                    wrong_track.append(f"{name} {edge(rect, width, height) or 'inside'}")
                if layer != TRACK_LAYERS[side]:
                    wrong_layer.append(f"{name} {layer}")
            continue
        others += 1
        for layer, rect in rects:
            if level == "tile" and edge(rect, width, height) != "s":
                wrong_other.append(f"{name} {edge(rect, width, height) or 'inside'}")
            if level == "cluster" and not (edge(rect, width, height) == "w" and low <= rect[1] and rect[3] <= high):
                wrong_other.append(f"{name} {edge(rect, width, height) or 'inside'} y {rect[1]}")
    report.check(not wrong_track, f"{level}: every track pin ({tracks}) on its own edge (trk_n_* north, trk_s_* south, "
                 f"trk_e_* east, trk_w_* west)", ", ".join(wrong_track[:5]))
    report.check(not wrong_layer, f"{level}: north and south track pins on M3, east and west on M4",
                 ", ".join(wrong_layer[:5]))
    if level == "tile":
        what = "on the south edge"
    else:
        what = f"on the west edge within the spine, y {low} to {high} um"
    report.check(not wrong_other, f"{level}: every other signal pin ({others}) {what}", ", ".join(wrong_other[:5]))


def edge(rect, width, height):
    x0, y0, x1, y1 = rect
    if y1 == height:
        return "n"
    if y0 == 0:
        return "s"
    if x1 == width:
        return "e"
    if x0 == 0:
        return "w"
    return None


def run(report, args):
    lef = args.lef or os.path.join(args.handoff, args.level, f"{args.level}.lef")
    gds = args.gds or os.path.join(args.handoff, args.level, f"{args.level}.gds")
    layer_file = args.layer_map or kit_layer_map()
    for path in (lef, gds, layer_file, args.plan):
        if not os.path.isfile(path):
            report.check(False, f"{args.level}: input {path} is there")
            return
    layers = layer_map(layer_file)
    if "DIEAREA" not in layers or not any(re.fullmatch(r"M\d+", name) for name in layers):
        report.check(False, f"{args.level}: layer map {layer_file} names DIEAREA and the metals")
        return
    macros = read_lef(lef)
    layout = db.Layout()
    layout.read(gds)
    report.check(len(macros) == 1 and macros[0].size is not None and len(layout.top_cells()) == 1,
                 f"{args.level}: LEF {lef} holds one macro with a SIZE ({len(macros)}), GDS {gds} one top cell "
                 f"({len(layout.top_cells())}), layer map {layer_file}")
    if report.failures:
        return
    macro = macros[0]
    compare(report, args.level, macro, layout, layers)
    check_edges(report, args.level, macro, plan_values(args.plan))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=("tile", "cluster"))
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--lef", help="instead of the hand-off's LEVEL.lef")
    parser.add_argument("--gds", help="instead of the hand-off's LEVEL.gds")
    parser.add_argument("--layer-map", help="KLayout technology; the kit's by default")
    parser.add_argument("--plan", default="flow/plan.tcl")
    args = parser.parse_args()
    report = Report()
    try:
        run(report, args)
    except Exception as error:
        report.check(False, f"{args.level}: the check ran through", f"{type(error).__name__}: {error}")
    print(f"{report.passes} passed, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
