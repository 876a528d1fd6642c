"""Small DEF and LEF readers for the project's own floorplan checks."""

import gzip
import re


class Def:
    def __init__(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not box:
            raise ValueError(f"{path}: no rectangular DIEAREA")
        self.die = tuple(int(value) / self.units for value in box.groups())
        self.rows = self._rows(text)
        self.components = self._components(self._section(text, "COMPONENTS"))
        self.pins = self._pins(self._section(text, "PINS"))
        self.blockages = self._blockages(self._section(text, "BLOCKAGES"))
        self.nets = self._nets(self._section(text, "NETS"))
        self.special_layers = self._special_layers(self._section(text, "SPECIALNETS"))

    @staticmethod
    def _section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    @staticmethod
    def _statements(body):
        return [part.strip() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]

    def _um(self, value):
        return int(value) / self.units

    def _rows(self, text):
        rows = []
        pattern = r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)"
        for match in re.finditer(pattern, text, re.M):
            name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
            rows.append({"name": name, "site": site, "x": self._um(x), "y": self._um(y),
                         "orient": orient, "count": int(count_x), "step": self._um(step_x)})
        return rows

    def _components(self, body):
        components = {}
        for statement in self._statements(body):
            head = statement.split()
            name, master = head[1], head[2]
            place = re.search(r"\+ (PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            entry = {"master": master, "placed": bool(place)}
            if place:
                entry.update(status=place.group(1), x=self._um(place.group(2)), y=self._um(place.group(3)),
                             orient=place.group(4))
            components[name.replace("\\", "")] = entry
        return components

    def _pins(self, body):
        pins = {}
        for statement in self._statements(body):
            name = statement.split()[1].replace("\\", "")
            layer = re.search(r"\+ LAYER (\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            place = re.search(r"\+ (PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            use = re.search(r"\+ USE (\S+)", statement)
            entry = {"use": use.group(1) if use else "SIGNAL", "placed": bool(layer and place)}
            if layer and place:
                x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
                px, py = int(place.group(2)), int(place.group(3))
                orient = place.group(4)
                # pin shapes are given relative to the placement point in the pin's orientation
                corners = [self._turn(x, y, orient) for x, y in ((x0, y0), (x1, y1))]
                xs = sorted(px + x for x, _ in corners)
                ys = sorted(py + y for _, y in corners)
                entry.update(layer=layer.group(1), box=tuple(self._um(v) for v in (xs[0], ys[0], xs[1], ys[1])))
                entry["x"] = (entry["box"][0] + entry["box"][2]) / 2
                entry["y"] = (entry["box"][1] + entry["box"][3]) / 2
            pins[name] = entry
        return pins

    @staticmethod
    def _turn(x, y, orient):
        return {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
                "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orient]

    def _blockages(self, body):
        blockages = []
        for statement in re.split(r";", body):
            statement = statement.strip()
            if not statement.startswith("-"):
                continue
            kind = "PLACEMENT" if "PLACEMENT" in statement else "LAYER"
            layer = re.search(r"- LAYER (\S+)", statement)
            for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                blockages.append({"kind": kind, "layer": layer.group(1) if layer else None,
                                  "box": tuple(self._um(v) for v in rect.groups())})
        return blockages

    def _nets(self, body):
        nets = {}
        for statement in self._statements(body):
            name = statement.split()[1].replace("\\", "")
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in connections]
        return nets

    @staticmethod
    def _special_layers(body):
        layers = {}
        for statement in re.split(r";\s*\n", body):
            statement = statement.strip()
            if not statement.startswith("-"):
                continue
            name = statement.split()[1]
            # wires only: a via stack and its patches leave shapes on the layers it passes
            pattern = r"(?:ROUTED|NEW)\s+(M\d+)\s+\d+\s+\+ SHAPE (?:STRIPE|FOLLOWPIN|RING)\s+\([^)]*\)\s+\("
            layers[name] = set(re.findall(pattern, statement))
        return layers


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)),
                                         kind.group(1) if kind else "")
    return sizes
