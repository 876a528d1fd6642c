# The kit has Verilog models of its RVT cells only. Each LVT or SLVT cell that a netlist uses
# gets a module of its own name around the RVT cell of the same function.
import re
from pathlib import Path

KIT_MODELS = "platforms/asap7/verilog/stdcell"
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9]*_ASAP7_75t_(?:R|L|SL))\s+\S+\s*\(", re.M)
MODULE = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.M | re.S)


class ModelError(Exception):
    pass


def kit_files(flow_home):
    paths = [Path(flow_home) / KIT_MODELS / name for name in KIT_FILES]
    for path in paths:
        if not path.is_file():
            raise ModelError(f"kit model {path} is missing")
    return paths


def kit_modules(flow_home):
    """cell -> (ports in order, output ports)"""
    modules = {}
    for path in kit_files(flow_home):
        for match in MODULE.finditer(path.read_text()):
            ports = [p.strip() for p in match.group(2).split(",") if p.strip()]
            outputs = set()
            for line in match.group(3).splitlines():
                line = line.strip()
                if line.startswith("output"):
                    outputs.update(p.strip() for p in line[6:].rstrip(";").split(","))
            modules[match.group(1)] = (ports, outputs)
    return modules


def write_wrappers(modules, netlists, output):
    used = set()
    for netlist in netlists:
        used.update(CELL.findall(Path(netlist).read_text()))

    lines = []
    missing = []
    for cell in sorted(used):
        if cell in modules:
            continue
        twin = cell.rsplit("_", 1)[0] + "_R"
        if twin not in modules:
            missing.append(cell)
            continue
        ports, outputs = modules[twin]
        lines.append(f"module {cell} ({', '.join(ports)});")
        lines.extend(f"  {'output' if p in outputs else 'input'} {p};" for p in ports)
        lines.append(f"  {twin} u_cell ({', '.join(f'.{p}({p})' for p in ports)});")
        lines.append("endmodule")
        lines.append("")
    if missing:
        raise ModelError("no model for " + ", ".join(missing))
    Path(output).write_text("// written by scripts/sim_cells.py\n" + "\n".join(lines))
