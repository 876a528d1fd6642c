import re

from netlist import NetlistError, plain

SCAN_FLOP = re.compile(r"^SDF[HL]x")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)")
ASYNC_FLOP = re.compile(r"^DFFASR")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
PASSING = re.compile(r"^(AND|OR)\d")
INVERTING = re.compile(r"^(NAND|NOR)\d")
CLOCK_GATE = re.compile(r"^ICG")


class Chain:
    def __init__(self, name, source, sink):
        self.name = name
        self.source = source
        self.sink = sink
        self.flops = []       # (path, parity to the chain output), from the input end
        self.parity = 0       # from the chain input to its output
        self.error = None


class Tracer:
    def __init__(self, design):
        self.design = design
        self.inside = {}

    def reaches_chain(self, module, bit, stops, depth=0):
        """Whether a gate input leads through buffers and inverters to the chain."""
        if bit in stops:
            return True
        driver = self.design.drivers(module).get(bit)
        if driver is None or driver[0] == "port" or depth > 64:
            return False
        if driver[0] == "assign":
            return self.reaches_chain(module, driver[1], stops, depth + 1)
        instance = driver[0]
        if SCAN_FLOP.match(instance.cell) or instance.cell in self.design.modules:
            return True
        if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
            return self.reaches_chain(module, instance.pins["A"][0], stops, depth + 1)
        return False

    def walk(self, module, bit, stops, prefix):
        """Flops from the stop bit reached up to bit, with their parity to bit."""
        drivers = self.design.drivers(module)
        flops = []
        parity = 0
        seen = set()
        while bit not in stops:
            if bit in seen:
                raise NetlistError(f"{module.name}: the chain loops at {bit}")
            seen.add(bit)
            driver = drivers.get(bit)
            if driver is None:
                raise NetlistError(f"{module.name}: the chain breaks at {bit}, which nothing drives")
            if driver[0] == "port":
                raise NetlistError(f"{module.name}: the chain reaches input {bit}, not its own input")
            if driver[0] == "assign":
                bit = driver[1]
                if bit.startswith("1'b"):
                    raise NetlistError(f"{module.name}: the chain is tied to {bit}")
                continue
            instance, pin, index = driver
            cell = instance.cell
            if cell in self.design.modules:
                inner, inner_parity, source = self.through(cell, pin, index)
                flops.extend((f"{prefix}{plain(instance.name)}.{path}", p ^ parity) for path, p in reversed(inner))
                parity ^= inner_parity
                source_pin, source_index = source
                bit = instance.pins[source_pin][source_index]
            elif SCAN_FLOP.match(cell):
                if pin == "QN":
                    parity ^= 1
                flops.append((f"{prefix}{plain(instance.name)}", parity))
                bit = instance.pins["SI"][0]
            elif cell.startswith("TIE"):
                raise NetlistError(f"{module.name}: the chain ends at the tie cell {plain(instance.name)}")
            elif FLOP.match(cell):
                raise NetlistError(f"{module.name}: the chain passes {plain(instance.name)}, a {cell} without scan")
            elif BUFFER.match(cell) or INVERTER.match(cell):
                if INVERTER.match(cell):
                    parity ^= 1
                bit = instance.pins["A"][0]
            elif PASSING.match(cell) or INVERTING.match(cell):
                inputs = [p for p in instance.pins if p != "Y"]
                chained = [p for p in inputs if self.reaches_chain(module, instance.pins[p][0], stops)]
                if len(chained) != 1:
                    raise NetlistError(f"{module.name}: the chain is not traced through {plain(instance.name)} ({cell})")
                if INVERTING.match(cell):
                    parity ^= 1
                bit = instance.pins[chained[0]][0]
            else:
                raise NetlistError(f"{module.name}: the chain passes {plain(instance.name)}, a {cell}")
            if bit.startswith("1'b"):
                raise NetlistError(f"{module.name}: the chain is tied to {bit} at {plain(instance.name)}")
        flops.reverse()
        return flops, parity, bit

    def through(self, cell, pin, index):
        """A hierarchical instance's chain, from one of its inputs to the output pin."""
        key = (cell, pin, index)
        if key not in self.inside:
            module = self.design.modules[cell]
            bit = module.bits(pin)[index]
            stops = {b for b, d in module.direction.items() if d == "input" and "scan_in" in b}
            flops, parity, source = self.walk(module, bit, stops, "")
            name = source.split("[")[0]
            bits = module.bits(name)
            self.inside[key] = (flops, parity, (name, bits.index(source)))
        return self.inside[key]

    def trace(self, module_name, source, sink):
        module = self.design.modules[module_name]
        chain = Chain(f"{source} to {sink}", source, sink)
        try:
            flops, parity, _ = self.walk(module, sink, {source}, "")
            chain.flops = flops
            chain.parity = parity
        except NetlistError as error:
            chain.error = str(error)
        return chain

    def clock_root(self, module, instance):
        """The port that clocks a flop, through buffers, inverters and clock gates."""
        drivers = self.design.drivers(module)
        bit = instance.pins["CLK"][0]
        for _ in range(256):
            driver = drivers.get(bit)
            if driver is None:
                return None
            if driver[0] == "port":
                return bit
            if driver[0] == "assign":
                bit = driver[1]
                continue
            cell = driver[0].cell
            if BUFFER.match(cell) or INVERTER.match(cell):
                bit = driver[0].pins["A"][0]
            elif CLOCK_GATE.match(cell):
                bit = driver[0].pins["CLK"][0]
            else:
                return None
        return None

    def flops(self, module_name):
        module = self.design.modules[module_name]
        return sorted((plain(i.name), i.cell) for i in module.instances.values() if FLOP.match(i.cell))
