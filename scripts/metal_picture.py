"""Draws the wires of a metal-only change's nets in two routed layouts over the same window."""
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from defread import lef_sizes  # noqa: E402

# one colour a net, in the map's order
COLOURS = [0xE6194B, 0x4363D8, 0x3CB44B, 0xF58231, 0x911EB4, 0x008080, 0x9A6324, 0xF032E6, 0x000075, 0x808000]
CELL_COLOUR = 0xBEBEBE
WIRE_COLOUR = 0xEBEBEB
INK = 0x000000

# the layout viewer's bitmap font 3, in pixels
FONT = 3
CHARACTER = 13
LINE = 28

ROUTING_KEYS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
TURNS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class Failure(Exception):
    pass


def read_map(path):
    nets, cells = [], []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#") or words[0] in ("new", "used", "freed"):
                continue
            if words[0] != "connect" or len(words) != 5:
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()}")
            _, instance, _, before, after = words
            if instance not in cells:
                cells.append(instance)
            for net in (before, after):
                if net != "-" and net not in nets:
                    nets.append(net)
    if not nets:
        raise Failure(f"{path}: no connect lines")
    return nets, cells


def read_tech(path):
    layers, widths, vias = [], {}, {}
    with open(path) as text:
        lines = text.read().splitlines()
    layer = via = None
    for line in lines:
        words = line.split("#")[0].replace(";", " ;").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and via is None:
            layer = words[1]
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
            via_layer = None
        elif words[0] == "END" and len(words) == 2 and words[1] in (layer, via):
            layer = None if words[1] == layer else layer
            via = None if words[1] == via else via
        elif layer and words[:2] == ["TYPE", "ROUTING"]:
            layers.append(layer)
        elif layer and words[0] == "WIDTH" and len(words) == 3 and layer not in widths:
            widths[layer] = float(words[1])
        elif via and words[0] == "LAYER":
            via_layer = words[1]
        elif via and words[0] == "RECT":
            vias[via].append((via_layer, tuple(float(value) for value in words[1:5])))
    missing = [name for name in layers if name not in widths]
    if not layers or missing:
        raise Failure(f"{path}: no routing layers or no width for {' '.join(missing)}")
    return layers, widths, vias


def read_def(path, names, cells, area, tech):
    layers, lef_widths, lef_vias = tech
    units = None
    section = None
    sections = set()
    statement = []
    components = []
    nets = {}
    others = []
    rules = {}
    vias = {}
    rule = None
    with open(path) as text:
        for line in text:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif re.match(r"(VIAS|NONDEFAULTRULES|COMPONENTS|NETS) \d+ ;", line):
                    section = line.split()[0]
                    sections.add(section)
                    if units is None:
                        raise Failure(f"{path}: no UNITS before {section}")
                    window = db.Box(*(round(value * units) for value in area))
                    widths = {layer: round(width * units) for layer, width in lef_widths.items()}
                    scaled = {name: [(layer, tuple(round(value * units) for value in box)) for layer, box in shapes]
                              for name, shapes in lef_vias.items()}
                continue
            if line.startswith("END " + section):
                section = None
                continue
            if section == "NONDEFAULTRULES":
                words = line.split()
                if words[:1] == ["-"]:
                    rule = rules.setdefault(words[1], {})
                elif words[:2] == ["+", "LAYER"] and "WIDTH" in words:
                    rule[words[2]] = int(words[words.index("WIDTH") + 1])
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            words = " ".join(statement).split()
            statement = []
            if words[:1] != ["-"]:
                continue
            if section == "VIAS":
                vias[words[1]] = via_rects(words)
            elif section == "COMPONENTS":
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
                if place:
                    components.append((words[1].replace("\\", ""), words[2], int(place.group(1)),
                                       int(place.group(2)), place.group(3)))
            else:
                name = words[1].replace("\\", "")
                wanted = name in names
                shapes = net_shapes(path, name, words, widths, rules, {**scaled, **vias}, wanted)
                if wanted:
                    nets[name] = shapes
                else:
                    others.extend(box for layer, box in shapes if layer in layers and box.touches(window))
    if not {"COMPONENTS", "NETS"} <= sections:
        raise Failure(f"{path}: no COMPONENTS or no NETS section")
    present = {name for name, *_ in components}
    missing = [cell for cell in cells if cell not in present]
    if missing:
        raise Failure(f"{path}: cells {' '.join(missing)} are not placed")
    inside = [name for name, shapes in nets.items()
              if any(layer in layers and box.overlaps(window) for layer, box in shapes)]
    if not inside:
        raise Failure(f"{path}: the window holds no wire of {' '.join(sorted(names))}")
    return units, components, nets, others


def via_rects(words):
    if "VIARULE" in words:
        return None
    rects = []
    for index, word in enumerate(words):
        if word == "RECT":
            values = [int(value) for value in words[index + 2:index + 10] if value not in "()"]
            rects.append((words[index + 1], tuple(values[:4])))
    return rects


def net_shapes(path, name, words, widths, rules, vias, wanted):
    shapes = []
    ndr = {}
    groups = " ".join(words[2:]).split(" + ")[1:]
    for group in groups:
        parts = group.replace(" ;", "").split()
        if parts[0] == "NONDEFAULTRULE":
            ndr = rules.get(parts[1], {})
        if parts[0] in ROUTING_KEYS:
            shapes.extend(routing(path, name, parts[1:], widths, ndr, vias, wanted))
    return shapes


def routing(path, name, words, widths, ndr, vias, wanted):
    shapes = []
    index = 0
    while index < len(words):
        if words[index] == "NEW":
            index += 1
        layer = words[index]
        width = ndr.get(layer, widths.get(layer))
        if width is None:
            raise Failure(f"{path}: net {name} is routed on {layer}, which has no width")
        index += 1
        last = None
        while index < len(words) and words[index] != "NEW":
            word = words[index]
            if word == "TAPER":
                width = widths[layer]
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif word in ("(", "VIRTUAL"):
                virtual = word == "VIRTUAL"
                start = index + (2 if virtual else 1)
                end = words.index(")", start)
                values = words[start:end]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else width // 2
                if last is not None and not virtual:
                    shapes.append((layer, segment(last, (x, y, extension), width)))
                last = (x, y, extension)
                index = end + 1
            elif word == "RECT":
                values = [int(value) for value in words[index + 2:index + 6]]
                shapes.append((layer, db.Box(last[0] + values[0], last[1] + values[1],
                                             last[0] + values[2], last[1] + values[3])))
                index += 7
            elif word in vias:
                if vias[word] is None:
                    raise Failure(f"{path}: net {name} uses via {word}, which a via rule gives and is not read")
                for via_layer, box in vias[word]:
                    shapes.append((via_layer, db.Box(last[0] + box[0], last[1] + box[1],
                                                     last[0] + box[2], last[1] + box[3])))
                index += 1
                if index < len(words) and words[index] in TURNS:
                    if words[index] != "N" and wanted:
                        raise Failure(f"{path}: net {name} has a turned via {word} {words[index]}")
                    index += 1
            else:
                raise Failure(f"{path}: net {name}: unparsed routing word {word}")
    return shapes


def segment(start, end, width):
    half = width // 2
    if start[0] == end[0]:
        low, high = sorted((start, end), key=lambda point: point[1])
        return db.Box(start[0] - half, low[1] - low[2], start[0] + half, high[1] + high[2])
    low, high = sorted((start, end), key=lambda point: point[0])
    return db.Box(low[0] - low[2], start[1] - half, high[0] + high[2], start[1] + half)


def outline(component, sizes, units):
    name, master, x, y, orient = component
    if master not in sizes:
        raise Failure(f"component {name}: macro {master} is in none of the LEFs")
    width, height = (round(value * units) for value in sizes[master][:2])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def label_lanes(cells, scale, window):
    placed = []
    for name, box in sorted(cells, key=lambda item: -item[1].center().x):
        text = name if name.count(".") < 2 else ".".join(name.split(".")[-2:])
        leader = box.center().x
        width = (len(text) * CHARACTER + 12) / scale
        left = leader if leader + width < window.right else leader - width
        span = (left, left + width)
        lane = 0
        while any(other_lane == lane and span[0] < other[1] and other[0] < span[1]
                  or other_lane > lane and span[0] <= other_leader <= span[1]
                  for _, _, other, other_lane, other_leader in placed):
            lane += 1
        placed.append((text, box, span, lane, leader))
    return placed, 1 + max(lane for *_, lane, _ in placed)


def draw(args, title, units, components, nets, others, names, cells, sizes, png):
    window = db.Box(*(round(value * units) for value in args.window))
    scale = args.width / window.width()

    def pixels(count):
        return round(count / scale)

    boxes = [(component[0], outline(component, sizes, units)) for component in components]
    involved = [(name, box) for name, box in boxes if name in cells]
    placed, lanes = label_lanes(involved, scale, window)
    top = window.top + pixels(lanes * LINE + 8)
    bottom = window.bottom - pixels(3 * LINE + 8)

    layout = db.Layout()
    layout.dbu = 1 / units
    cell = layout.create_cell("change")
    groups = []

    def group(colour, fill=True, width=1):
        index = layout.layer(len(groups) + 1, 0)
        groups.append((index, colour, fill, width))
        return cell.shapes(index)

    # faint context
    shapes = group(WIRE_COLOUR)
    for box in others:
        shapes.insert(box & window)
    shapes = group(CELL_COLOUR, fill=False)
    for _, box in boxes:
        if box.overlaps(window):
            shapes.insert(box & window)

    # the change's nets, upper layers on top
    routing = args.tech[0]
    counts = {}
    swatches = {}
    for layer in routing:
        for number, name in enumerate(names):
            shapes = group(COLOURS[number % len(COLOURS)], width=2)
            swatches.setdefault(name, shapes)
            for shape_layer, box in nets.get(name, []):
                if shape_layer == layer and box.overlaps(window):
                    shapes.insert(box & window)
                    counts[name] = counts.get(name, 0) + 1
    shapes = group(INK)
    for name in names:
        for shape_layer, box in nets.get(name, []):
            if shape_layer not in routing and box.overlaps(window):
                shapes.insert(box & window)

    # involved cells and their labels
    shapes = group(INK, fill=False, width=2)
    for _, box in involved:
        shapes.insert(box)
    leaders = group(INK)
    # texts go without a frame, which would mark each origin with a dot
    text = group(INK, width=0)
    for label, box, span, lane, leader in placed:
        base = window.top + pixels(lane * LINE + 4)
        leaders.insert(db.Box(leader, box.top, leader, base + pixels(18)))
        text.insert(db.Text(label, db.Trans(round(span[0]) + pixels(6), base)))

    # title and legend
    left = window.left + pixels(8)
    x0, y0, x1, y1 = args.window
    title = f"{title}    window x {x0:g} to {x1:g} um, y {y0:g} to {y1:g} um"
    text.insert(db.Text(title, db.Trans(left, bottom + pixels(2 * LINE))))
    x, row = left, 1
    for name in names:
        entry = name if name in nets else f"{name} (not in this layout)"
        advance = pixels(len(entry) * CHARACTER + 56)
        if x + advance > window.right:
            x, row = left, row + 1
        y = bottom + pixels((2 - row) * LINE)
        swatches[name].insert(db.Box(x, y + pixels(12), x + pixels(22), y + pixels(26)))
        text.insert(db.Text(entry, db.Trans(x + pixels(30), y)))
        x += advance

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-font-size", str(FONT))
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for index, colour, fill, width in groups:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(index).layer}/0"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if fill else 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    area = db.DBox(window.left, bottom, window.right, top) * layout.dbu
    height = round(area.height() / area.width() * args.width)
    view.zoom_box(area)
    view.save_image(png, args.width, height)
    outside = {name: sum(1 for _, box in nets[name] if not box.inside(window)) for name in names if name in nets}
    return counts, outside, height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True, help="the change's map, whose connect lines name the nets and cells")
    parser.add_argument("--before", required=True, help="routed DEF before the change")
    parser.add_argument("--after", required=True, help="routed DEF after the change")
    parser.add_argument("--titles", nargs=2, default=["before", "after"])
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every placed macro")
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="um")
    parser.add_argument("--width", type=int, default=2000, help="pixels")
    parser.add_argument("--png", nargs=2, required=True, metavar=("BEFORE", "AFTER"))
    args = parser.parse_args()

    try:
        for path in [args.map, args.before, args.after, args.tech_lef] + args.lef:
            if not os.path.isfile(path):
                raise Failure(f"{path}: missing")
        names, cells = read_map(args.map)
        args.tech = read_tech(args.tech_lef)
        sizes = lef_sizes(args.lef)
        readings = [read_def(path, set(names), set(cells), args.window, args.tech)
                    for path in (args.before, args.after)]
        absent = [name for name in names if all(name not in reading[2] for reading in readings)]
        if absent:
            raise Failure(f"nets {' '.join(absent)} are in neither {args.before} nor {args.after}")
        for reading, title, png in zip(readings, args.titles, args.png):
            units, components, nets, others = reading
            counts, outside, height = draw(args, title, units, components, nets, others, names, cells, sizes, png)
            cut = " ".join(f"{name}:{count}" for name, count in outside.items() if count)
            print(f"{png}: {args.width}x{height}, {sum(counts.values())} wire shapes of {len(counts)} nets "
                  f"in the window, outside it: {cut or 'none'}")
    except Failure as failure:
        print(f"FAIL {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
