import argparse
import gzip
import hashlib
import re
import sys

import numpy

OUTPUT_PINS = {"Y", "QN", "GCLK", "L", "H", "CON", "SN", "rd_out"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|fakeram)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")
CONNECTION = re.compile(r"^\s*\.([A-Za-z0-9_]+)\((.*)\),?$")
TOKEN = re.compile(r"\\\S+\s(?:\[\d+\])?|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);")


def bit_name(token):
    token = token.strip()
    if token.startswith("\\"):
        match = re.match(r"\\(\S+)\s*(\[\d+\])?$", token)
        return match.group(1) + (match.group(2) or "")
    return token


def constant_bits(token):
    width, value = token.split("'")
    base = 2 if value[0] == "b" else 16
    bits = bin(int(value[1:], base))[2:].zfill(int(width))
    return ["1'b" + bit for bit in bits]


def read_netlist(path):
    cells = {}
    inputs, outputs = [], []
    current = None
    for line in open(path):
        if line.lstrip().startswith("assign "):
            sys.exit(f"eco_patch: {path} has an assign statement, which is not read")
        port = PORT.match(line)
        if port and current is None:
            direction, msb, lsb, name = port.groups()
            names = [name] if msb is None else [f"{name}[{i}]" for i in range(int(msb), int(lsb) - 1, -1)]
            (inputs if direction == "input" else outputs).extend(names)
            continue
        match = INSTANCE.match(line)
        if match:
            current = {"master": match.group(1), "pins": {}}
            cells[bit_name(match.group(2) + " ")] = current
            continue
        if current is None:
            continue
        match = CONNECTION.match(line)
        if match:
            pin, value = match.groups()
            tokens = TOKEN.findall(value)
            bits = []
            for token in tokens:
                bits.extend(constant_bits(token) if "'" in token else [bit_name(token)])
            if len(bits) == 1 and not value.strip().startswith("{"):
                current["pins"][pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    current["pins"][f"{pin}[{index}]"] = bit
        elif line.strip() == ");":
            current = None
    return cells, inputs, outputs


def is_output(pin):
    return pin.split("[")[0] in OUTPUT_PINS


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        for line in opener(path, "rt"):
            match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
            if match and cell and pin:
                expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions[(cell, pin)] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


class Design:
    def __init__(self, path, functions, width):
        self.cells, self.inputs, self.outputs = read_netlist(path)
        self.functions = functions
        self.mask = (1 << width) - 1
        self.driver = {}
        for name, cell in self.cells.items():
            for pin, net in cell["pins"].items():
                if is_output(pin):
                    self.driver[net] = (name, pin)
        self.values = {}

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name]["master"]))

    def leaf(self, net):
        if net.startswith("1'b"):
            return 0 if net == "1'b0" else self.mask
        if net not in self.driver:
            return leaf_value(("port", net), self.mask)
        name, pin = self.driver[net]
        master = self.cells[name]["master"]
        if master.startswith("TIELO"):
            return 0
        if master.startswith("TIEHI"):
            return self.mask
        if self.sequential(name):
            return leaf_value((name, pin), self.mask)
        return None

    # random simulation: the same leaves get the same values in both netlists
    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.values[current] = leaf
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell = self.cells[name]
            inputs = {p: n for p, n in cell["pins"].items() if not is_output(p)}
            pending = [n for n in inputs.values() if n not in self.values]
            if pending:
                stack.extend(pending)
                continue
            function = self.functions.get((strip_flavor(cell["master"]), pin))
            if function is None:
                sys.exit(f"eco_patch: no Liberty function for {cell['master']}/{pin}")
            result = eval(function, {}, {p: self.values[n] for p, n in inputs.items()})
            self.values[current] = result & self.mask
            stack.pop()
        return self.values[net]


def strip_flavor(master):
    return master


# The first half of the patterns gives each leaf bit several densities. In the second half every bus (bits of
# one register or port name) carries a small number, so that decodes of an address against a constant are seen
# both ways; a uniform draw leaves such terms at 0 in every pattern.
DENSITIES = (0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97)
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]")


def leaf_value(key, mask):
    width = mask.bit_length()
    half = width // 2
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
    density = numpy.repeat(DENSITIES, half // len(DENSITIES))
    bits = numpy.random.default_rng(seed).random(half) < density
    name = key[1] if key[0] == "port" else key[0]
    bus = BUS_BIT.match(name)
    if bus:
        bus_seed = int.from_bytes(hashlib.sha256(bus.group(1).encode()).digest()[:8], "little")
        numbers = numpy.random.default_rng(bus_seed).integers(0, 256, width - half)
        bus_bits = (numbers >> int(bus.group(2))) & 1 == 1 if int(bus.group(2)) < 8 else numpy.zeros(width - half, bool)
        if key[0] != "port" and key[1] == "QN":
            bus_bits = ~bus_bits
    else:
        bus_bits = numpy.random.default_rng(seed + 1).random(width - half) < 0.5
    bits = numpy.concatenate([bits, bus_bits])
    return int.from_bytes(numpy.packbits(bits, bitorder="little").tobytes(), "little")


def main():
    sys.setrecursionlimit(200000)
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--width", type=int, default=32768)
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    old = Design(args.old, functions, args.width)
    new = Design(args.new, functions, args.width)

    # old nets by simulated value
    known = {}
    for net in list(old.driver) + old.inputs:
        if old.leaf(net) is None or net in old.inputs or old.sequential(old.driver[net][0]):
            known.setdefault(old.value(net), net)

    # sinks: inputs of sequential cells and output ports
    changed = []
    new_registers = []
    for name, cell in new.cells.items():
        if not new.sequential(name):
            continue
        if name not in old.cells:
            new_registers.append(name)
            continue
        for pin, net in sorted(cell["pins"].items()):
            if is_output(pin):
                continue
            old_net = old.cells[name]["pins"].get(pin)
            if old_net is None or old.value(old_net) != new.value(net):
                if pin in ("CLK", "clk"):
                    sys.exit(f"eco_patch: the clock of {name} changed, which the ECO does not rewire")
                changed.append((name, pin, net))
    for port in new.outputs:
        if old.value(port) != new.value(port):
            changed.append(("port", port, port))
    removed = [name for name in old.cells if old.sequential(name) and name not in new.cells]
    if removed:
        sys.exit(f"eco_patch: registers of the old netlist missing from the new one: {' '.join(removed)}")

    # gates to add: the fan-in of changed sinks and new registers down to nets that the old netlist has
    order = []

    def reference(net):
        driver = new.driver.get(net)
        if driver and driver[0] in new_registers:
            return f"register {{{driver[0]}}} {driver[1]}"
        if net.startswith("1'b"):
            return f"constant {net[3:]}"
        value = new.value(net)
        if value in known and value not in (0, new.mask):
            old_net = known[value]
            if old_net in old.driver:
                cell, pin = old.driver[old_net]
                return f"existing {{{cell}}} {pin}"
            return f"port {old_net}"
        cell, pin = driver
        if cell not in order:
            for input_pin, input_net in sorted(new.cells[cell]["pins"].items()):
                if not is_output(input_pin):
                    reference(input_net)
            order.append(cell)
        return f"gate {args.prefix}{order.index(cell)} {pin}"

    connections = [(name, pin, reference(net)) for name, pin, net in changed]
    register_lines = []
    for name in new_registers:
        cell = new.cells[name]
        pins = [f"{{{pin} {{{reference(net)}}}}}" for pin, net in sorted(cell["pins"].items())
                if not is_output(pin) and pin != "CLK"]
        clock = cell["pins"]["CLK"]
        peers = [other for other, other_cell in new.cells.items()
                 if other in old.cells and other_cell["master"].startswith("DFF") and other_cell["pins"]["CLK"] == clock]
        register_lines.append(f"register {{{name}}} {cell['master']} {{{' '.join(pins)}}} {{{' '.join('{' + p + '}' for p in peers)}}}")
    gate_lines = []
    for index, cell_name in enumerate(order):
        cell = new.cells[cell_name]
        pins = [f"{{{pin} {{{reference(net)}}}}}" for pin, net in sorted(cell["pins"].items()) if not is_output(pin)]
        gate_lines.append(f"gate {args.prefix}{index} {cell['master']} {{{' '.join(pins)}}}")
    with open(args.out, "w") as out:
        for line in register_lines + gate_lines:
            out.write(line + "\n")
        for name, pin, ref in connections:
            out.write(f"connect {{{name}}} {pin} {{{ref}}}\n")

    print(f"eco_patch: {len(changed)} changed sinks, {len(new_registers)} new registers, {len(order)} gates")
    for name, pin, _ in changed:
        print(f"eco_patch: changed {name}/{pin}")
    for name in new_registers:
        print(f"eco_patch: new register {name} ({new.cells[name]['master']})")
    masters = {}
    for cell_name in order:
        master = new.cells[cell_name]["master"]
        masters[master] = masters.get(master, 0) + 1
    for master, count in sorted(masters.items()):
        print(f"eco_patch: {count} x {master}")


if __name__ == "__main__":
    main()
