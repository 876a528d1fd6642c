#!/usr/bin/env python3
"""Lists the GDS layers in which two layouts differ, and fails when one of them is not a metal or via
layer of the kit's routing stack."""

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LAYER = re.compile(r"^(\d+)/(\d+)$")
PLACEMENT_LIMIT = 100000


class Failure(Exception):
    pass


# kit layer names and the routing stack

def kit_value(kit_path, name):
    if not os.path.isfile(kit_path):
        raise Failure(f"no kit settings {kit_path}")
    script = f"source {kit_path}\nputs [set {name}]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0 or len(result.stdout.split()) != 1:
        raise Failure(f"{kit_path} gives no single {name}")
    return result.stdout.strip()


def layer_names(technology_path):
    if not os.path.isfile(technology_path):
        raise Failure(f"no layer map {technology_path}")
    root = ElementTree.parse(technology_path).getroot()
    names = collections.defaultdict(list)

    # layer properties of the technology: a name per layer and datatype
    properties_name = root.findtext("layer-properties_file")
    if not properties_name:
        raise Failure(f"{technology_path} names no layer properties file")
    properties_path = os.path.join(os.path.dirname(technology_path), properties_name)
    if not os.path.isfile(properties_path):
        raise Failure(f"no layer properties {properties_path}")
    for entry in ElementTree.parse(properties_path).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        match = re.fullmatch(r"(\d+)/(\d+)@1", source)
        if not match:
            raise Failure(f"{properties_path}: unparsed source {source!r}")
        key = (int(match.group(1)), int(match.group(2)))
        # names read "19 / 0 M1 drawing", with the numbers of the source in front
        text = " ".join((entry.findtext("name") or "").split())
        label = re.fullmatch(r"(\d+) / (\d+) (\S.*)", text)
        if label and (int(label.group(1)), int(label.group(2))) != key:
            raise Failure(f"{properties_path}: {text!r} has the source {source}")
        name = label.group(3) if label else text
        if name:
            names[key].append((name.split()[0], name))

    # the map of the DEF reader, which wrote the design's own layers
    readers = root.findall("reader-options/lefdef")
    mapping = readers[0].findtext("layer-map") if len(readers) == 1 else None
    match = re.fullmatch(r"layer_map\((.*)\)", mapping or "", re.S)
    if not match or not match.group(1).strip():
        raise Failure(f"{technology_path}: no layer map of the DEF reader")
    for item in re.findall(r"'([^']*)'", match.group(1)):
        entry = re.fullmatch(r"\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*", item)
        if not entry:
            raise Failure(f"{technology_path}: unparsed map entry {item!r}")
        name = entry.group(1)
        names[(int(entry.group(2)), int(entry.group(3)))].append((name.split(".")[0], name))
    return names, properties_path


def routing_stack(lef_path):
    if not os.path.isfile(lef_path):
        raise Failure(f"no technology LEF {lef_path}")
    stack = set()
    layer = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER":
                layer = words[1]
            elif words[:1] == ["END"] and words[1:] == [layer]:
                layer = None
            elif layer and words[:1] == ["TYPE"] and words[1] in ("ROUTING", "CUT"):
                stack.add(layer)
    if not stack:
        raise Failure(f"{lef_path}: no routing or cut layer")
    return stack


def classify(key, names, stack):
    entries = names.get(key, [])
    if not entries:
        return "base", "no name in the kit's map"
    shown = entries[0][1]
    # a layer is in the stack only where every source of the map places it there
    if all(layer in stack for layer, _ in entries):
        return "metal", shown
    return "base", shown


# layouts

def read_layout(path):
    if not os.path.isfile(path):
        raise Failure(f"no GDS {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"{path} not read ({error})")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{path} has {len(tops)} top cells")
    return layout


class Tree:
    def __init__(self, layout):
        self.layout = layout
        self.top = layout.top_cell()
        self.keys = {index: (info.layer, info.datatype)
                     for index, info in zip(layout.layer_indexes(), layout.layer_infos())}
        self.index = {key: index for index, key in self.keys.items()}
        self.names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
        if len(set(self.names.values())) != len(self.names):
            raise Failure("a cell name is used twice")
        reached = set(self.top.called_cells()) | {self.top.cell_index()}
        self.cells = {self.names[index]: layout.cell(index) for index in reached}
        self.placed = {}

        # layers of each cell with everything below it
        self.below = {}
        for index in layout.each_cell_bottom_up():
            if index not in reached:
                continue
            cell = layout.cell(index)
            layers = {key for index_, key in self.keys.items() if not cell.shapes(index_).is_empty()}
            for child in cell.each_child_cell():
                layers |= self.below[self.names[child]]
            self.below[cell.name] = frozenset(layers)

    def shapes(self, cell):
        result = {}
        for index, key in self.keys.items():
            shapes = cell.shapes(index)
            if not shapes.is_empty():
                result[key] = collections.Counter(shape_key(shape) for shape in shapes.each())
        return result

    def instance_key(self, instance):
        key = (self.names[instance.cell_index], str(instance.cplx_trans))
        if instance.is_regular_array():
            key += (str(instance.a), str(instance.b), instance.na, instance.nb)
        return key

    def instances(self, cell):
        return collections.Counter(self.instance_key(instance) for instance in cell.each_inst())

    def placements(self, name):
        # every transformation of a cell into the top, or None past PLACEMENT_LIMIT
        if name in self.placed:
            return self.placed[name]
        found = [db.ICplxTrans()] if name == self.top.name else []
        for parent in self.cells[name].each_parent_inst() if name != self.top.name else []:
            parent_name = self.names[parent.parent_cell_index()]
            if parent_name not in self.cells:
                continue
            above = self.placements(parent_name)
            if above is None:
                found = None
                break
            for element in parent.child_inst().cell_inst.each_cplx_trans():
                found.extend(transform * element for transform in above)
            if len(found) > PLACEMENT_LIMIT:
                found = None
                break
        self.placed[name] = found
        return found


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def verb(count):
    return "differs" if count == 1 else "differ"


def shape_key(shape):
    if shape.is_box():
        return "box", str(shape.box)
    if shape.is_path():
        return "path", str(shape.path)
    if shape.is_polygon() or shape.is_simple_polygon():
        return "polygon", str(shape.polygon)
    if shape.is_text():
        return "text", str(shape.text), shape.text_size
    return "other", str(shape)


# comparison

def compare(before, after):
    shapes = collections.Counter()
    instances = collections.Counter()
    places = collections.defaultdict(set)
    spots = collections.defaultdict(list)
    moved = []
    empty = collections.Counter()
    for name in sorted(set(before.cells) & set(after.cells)):
        old, new = before.shapes(before.cells[name]), after.shapes(after.cells[name])
        for key in set(old) | set(new):
            for tree, changed in ((before, old.get(key, empty) - new.get(key, empty)),
                                  (after, new.get(key, empty) - old.get(key, empty))):
                if not changed:
                    continue
                shapes[key] += sum(changed.values())
                places[key].add(name)
                for shape in tree.cells[name].shapes(tree.index[key]).each():
                    if shape_key(shape) in changed:
                        spots[key].append((tree, name, shape.bbox()))

        old, new = before.instances(before.cells[name]), after.instances(after.cells[name])
        for tree, side, changed in ((before, "before", old - new), (after, "after", new - old)):
            if not changed:
                continue
            masters = {instance[0] for instance in changed}
            for instance in tree.cells[name].each_inst():
                if tree.names[instance.cell_index] in masters and tree.instance_key(instance) in changed:
                    for key in tree.below[tree.names[instance.cell_index]]:
                        spots[key].append((tree, name, instance.bbox()))
            for instance, count in changed.items():
                layers = tree.below[instance[0]]
                for key in layers:
                    instances[key] += count
                    places[key].add(name)
                moved.append((name, instance, side, count, layers))
    return shapes, instances, places, spots, moved


def measure(before, after, layers, spots, threads, whole):
    store = db.DeepShapeStore()
    store.threads = threads
    result = {}
    for key in layers:
        # Every change lies inside the boxes of its spots at every place of their cell, in either
        # layout, so the flat difference is taken inside them alone. A cell placed too often is
        # compared over the whole hierarchy instead.
        window = None if whole else db.Region()
        for tree, name, box in [] if whole else spots[key]:
            for side in (before, after):
                placements = side.placements(name) if name in side.cells else []
                if placements is None:
                    window = None
                    break
                for transform in placements:
                    window.insert(box.enlarged(1, 1).transformed(transform))
            if window is None or window.count() > PLACEMENT_LIMIT:
                window = None
                break

        regions = []
        for tree in (before, after):
            if key not in tree.index:
                regions.append(db.Region())
            elif window is None:
                regions.append(db.Region(tree.top.begin_shapes_rec(tree.index[key]), store))
            else:
                iterator = db.RecursiveShapeIterator(tree.layout, tree.top, tree.index[key], window, False)
                region = db.Region(iterator)
                region.threads = threads
                regions.append(region & window)
        difference = regions[0] ^ regions[1]
        result[key] = (difference.merged().count(), difference.area() * before.layout.dbu ** 2,
                       "hierarchy" if window is None else "windows")
    return result


def run(before_path, after_path, technology_path, lef_path, threads, list_path, whole):
    names, properties_path = layer_names(technology_path)
    stack = routing_stack(lef_path)
    print(f"layer names: {properties_path}, {technology_path}")
    print(f"routing stack: {' '.join(sorted(stack, key=lambda layer: (layer[0], len(layer), layer)))} "
          f"({lef_path})")

    start = time.time()
    before, after = Tree(read_layout(before_path)), Tree(read_layout(after_path))
    if before.layout.dbu != after.layout.dbu:
        raise Failure(f"database units differ ({before.layout.dbu} and {after.layout.dbu})")
    if before.top.name != after.top.name:
        raise Failure(f"top cells differ ({before.top.name} and {after.top.name})")
    for key in sorted(set(before.keys.values()) | set(after.keys.values())):
        if not names.get(key):
            print(f"note: {key[0]}/{key[1]} has no name in the kit's map and counts as a base layer")
    read_time = time.time() - start

    shapes, instances, places, spots, moved = compare(before, after)
    layers = sorted(set(shapes) | set(instances))
    compare_time = time.time() - start - read_time
    areas = measure(before, after, layers, spots, threads, whole)
    measure_time = time.time() - start - read_time - compare_time

    lines = []
    base = []
    scopes = collections.Counter()
    for key in layers:
        kind, name = classify(key, names, stack)
        polygons, area, scope = areas[key]
        cells = sorted(places[key])
        where = ", ".join(cells[:3]) + (f" and {len(cells) - 3} more" if len(cells) > 3 else "")
        lines.append(f"{key[0]}/{key[1]} {name}: {kind}, {plural(shapes[key], 'shape')} and "
                     f"{plural(instances[key], 'instance')} changed, flat difference {plural(polygons, 'polygon')} "
                     f"{area:.4f} um2 (in {where})")
        scopes[scope] += 1
        if kind == "base":
            base.append(f"{key[0]}/{key[1]} {name}")

    # instances of cells with base layers are places that moved, or cells that came or went
    placed = [item for item in moved if any(classify(key, names, stack)[0] == "base" for key in item[4])]
    details = [f"instance {instance[0]} {' '.join(map(str, instance[1:]))} in {parent} only {side}"
               + (f" ({count} times)" if count > 1 else "")
               for parent, instance, side, count, _ in placed]

    if base:
        final = f"FAIL: {plural(len(base), 'base layer')} {verb(len(base))} ({', '.join(base)})"
    elif layers:
        final = f"PASS: {plural(len(layers), 'layer')} {verb(len(layers))}, all in the routing stack"
    else:
        final = "PASS: no layer differs"
    for line in lines + details[:20]:
        print(line)
    if len(details) > 20:
        print(f"instance ... and {len(details) - 20} more")
    print(f"time: read {read_time:.1f} s, compare {compare_time:.1f} s, flat difference {measure_time:.1f} s "
          f"({scopes['windows']} layers in the windows of their changes, {scopes['hierarchy']} whole)")
    print(final)
    if list_path:
        os.makedirs(os.path.dirname(os.path.abspath(list_path)), exist_ok=True)
        with open(list_path, "w") as handle:
            handle.write("".join(line + "\n" for line in lines + [final]))
    return not base


# planted faults

def parse_layer(text):
    match = LAYER.match(text)
    if not match:
        raise Failure(f"unparsed layer {text!r}")
    return int(match.group(1)), int(match.group(2))


def plant(layout, fault):
    kind = fault["plant"]
    if kind == "none":
        return
    cell = layout.cell(fault["cell"])
    if cell is None:
        raise Failure(f"{fault['name']}: no cell {fault['cell']}")
    to_dbu = db.CplxTrans(layout.dbu).inverted()
    if kind == "shape":
        layer = layout.layer(*parse_layer(fault["layer"]))
        cell.shapes(layer).insert(to_dbu * db.DBox(*fault["box"]))
        return
    if kind == "move":
        # the instance of the master nearest the origin, so that the choice holds from run to run
        found = [instance for instance in cell.each_inst() if instance.cell.name == fault["master"]]
        if not found:
            raise Failure(f"{fault['name']}: no instance of {fault['master']} in {fault['cell']}")
        instance = min(found, key=lambda item: (item.trans.disp.x + item.trans.disp.y, item.trans.disp.x))
        shift = to_dbu * db.DVector(*fault["by"])
        instance.transform(db.Trans(db.Vector(round(shift.x), round(shift.y))))
        return
    raise Failure(f"{fault['name']}: unknown plant {kind!r}")


def run_faults(cases_path, source_path, work, command):
    with open(cases_path) as handle:
        faults = json.load(handle)
    if not isinstance(faults, list) or not faults:
        raise Failure(f"{cases_path} holds no faults")
    os.makedirs(work, exist_ok=True)
    source = read_layout(source_path)
    results = collections.Counter()
    for fault in faults:
        start = time.time()
        expect = fault.get("expect", {})
        # layouts that must pass are controls, not faults
        group = "faults" if expect.get("result") == "FAIL" else "controls"
        planted = os.path.join(work, f"{fault.get('name')}.gds")
        try:
            if expect.get("result") not in ("PASS", "FAIL") or not isinstance(expect.get("layers"), list):
                raise Failure(f"{fault.get('name')}: no expected result and layers")
            layout = source.dup()
            plant(layout, fault)
            layout.write(planted)
        except (Failure, KeyError, TypeError) as error:
            results[group, False] += 1
            print(f"FAIL {fault.get('name')}: not planted ({error})")
            continue
        log = os.path.join(work, f"{fault['name']}.log")
        result = subprocess.run(command + ["--before", source_path, "--after", planted], capture_output=True,
                                text=True)
        with open(log, "w") as handle:
            handle.write(result.stdout + result.stderr)
        output = result.stdout.splitlines()
        final = output[-1] if output else ""
        listed = sorted(line.split()[0] for line in output if LAYER.match(line.split()[0] if line else ""))
        masters = sorted({line.split()[1] for line in output if line.startswith("instance ")})

        # the result, the exit status, the listed layers and the named instances must all match
        problems = []
        if not final.startswith(expect["result"] + ":"):
            problems.append(f"ended {final!r}")
        if (result.returncode == 0) != (expect["result"] == "PASS"):
            problems.append(f"exit status {result.returncode}")
        if listed != sorted(expect["layers"]):
            problems.append(f"listed {' '.join(listed) or 'no layer'}")
        if masters != sorted(expect.get("instances", [])):
            problems.append(f"named instances of {' '.join(masters) or 'no cell'}")
        results[group, not problems] += 1
        took = time.time() - start
        if problems:
            print(f"FAIL {fault['name']}: {'; '.join(problems)} ({log})")
        else:
            print(f"pass {fault['name']}: {final} ({took:.0f} s)")
    failed = results["faults", False] + results["controls", False]
    summary = ", ".join(f"{results[group, True]} of {results[group, True] + results[group, False]} {group}"
                        for group in ("faults", "controls"))
    print(f"{'FAIL' if failed or not results['faults', True] else 'PASS'}: {summary} as expected")
    return not failed and results["faults", True] > 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before")
    parser.add_argument("--after")
    parser.add_argument("--kit", default="flow/kit.tcl")
    parser.add_argument("--layer-map")
    parser.add_argument("--tech-lef")
    parser.add_argument("--list")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--whole", action="store_true")
    parser.add_argument("--faults")
    parser.add_argument("--source")
    parser.add_argument("--work", default="build/gds_faults")
    args = parser.parse_args()
    try:
        # the stream's layer map and the technology LEF, as the flow's kit settings name them
        args.layer_map = args.layer_map or kit_value(args.kit, "kit_layer_map")
        args.tech_lef = args.tech_lef or kit_value(args.kit, "kit_tech_lef")
        if args.faults:
            if not args.source:
                raise Failure("--faults needs --source")
            command = [sys.executable, os.path.abspath(__file__), "--layer-map", args.layer_map,
                       "--tech-lef", args.tech_lef, "--threads", str(args.threads)]
            ok = run_faults(args.faults, args.source, args.work, command)
        else:
            if not args.before or not args.after:
                raise Failure("--before and --after are needed")
            ok = run(args.before, args.after, args.layer_map, args.tech_lef, args.threads, args.list, args.whole)
    except (Failure, OSError, ValueError, ElementTree.ParseError) as error:
        print(f"FAIL: {error}")
        return 1
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
