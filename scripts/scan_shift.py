#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")


class CheckError(Exception):
    pass


def run(command, log_path, what):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.readlines()[-30:]
        sys.stdout.write("".join(tail))
        raise CheckError(f"{what} failed, log in {log_path}")


# netlist
def netlist_file(path, work):
    if not os.path.isfile(path):
        raise CheckError(f"no netlist or database {path}")
    if not path.endswith(".odb"):
        return path
    database = path
    netlist = os.path.join(work, os.path.splitext(os.path.basename(database))[0] + ".v")
    if os.path.isfile(netlist) and os.path.getmtime(netlist) > os.path.getmtime(database):
        return netlist
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as tcl:
        tcl.write(f"read_db {database}\nwrite_verilog {netlist}.new\n")
    run(["openroad", "-no_init", "-exit", script], os.path.join(work, "write_netlist.log"), "write_verilog")
    os.replace(netlist + ".new", netlist)
    return netlist


TOKEN = re.compile(r"""\s+ | //[^\n]* | /\*.*?\*/
                       | (\\\S+) | ([A-Za-z_][\w$]*) | (\d+'[bBhHdD][0-9a-fA-FxXzZ_]+ | \d+) | ([()\[\]{}:;,.=~])""",
                   re.S | re.X)


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"unparsed text at netlist line {line}: {text[position:position + 40]!r}")
        escaped, word, number, mark = match.groups()
        if escaped:
            tokens.append(("name", escaped[1:], line, match.start()))
        elif word:
            tokens.append(("name", word, line, match.start()))
        elif number:
            tokens.append(("number", number, line, match.start()))
        elif mark:
            tokens.append(("mark", mark, line, match.start()))
        line += text.count("\n", match.start(), match.end())
        position = match.end()
    return tokens


class Netlist:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise CheckError(f"no netlist {path}")
        self.path = path
        with open(path) as source:
            self.text = source.read()
        self.tokens = tokenize(self.text)
        self.index = 0
        self.module = None
        self.ports = {}
        self.instances = {}
        self.aliases = []
        self.parse()
        self.loads = {}
        for name, (cell, pins, _) in self.instances.items():
            for pin, net in pins.items():
                if isinstance(net, str):
                    self.loads.setdefault(net, []).append((name, pin))
        self.alias_loads = {}
        for target, source in self.aliases:
            self.alias_loads.setdefault(source, []).append(target)

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("end", "", 0, len(self.text))

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value):
            raise CheckError(f"unparsed netlist line {token[2]}: expected {value or 'more'}, found {token[1]!r}")
        self.index += 1
        return token

    def parse(self):
        while self.peek()[0] != "end":
            if self.module is not None:
                raise CheckError(f"unparsed netlist line {self.peek()[2]}: a second module in a netlist that must be flat")
            self.take("module")
            self.module = self.take()[1]
            self.take("(")
            while self.peek()[1] != ")":
                self.take()
            self.take(")")
            self.take(";")
            while self.peek()[1] != "endmodule":
                self.statement()
            self.take("endmodule")
        if self.module is None:
            raise CheckError(f"{self.path} holds no module")

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def expression(self):
        kind, value, line, _ = self.take()
        if value == "{":
            parts = [self.expression()]
            while self.peek()[1] == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return parts
        if kind == "number":
            return ("constant", value)
        if kind != "name":
            raise CheckError(f"unparsed netlist line {line}: {value!r} in a connection")
        if self.peek()[1] == "[":
            self.take("[")
            bit = self.take()[1]
            if self.peek()[1] == ":":
                raise CheckError(f"unparsed netlist line {line}: part select of {value}")
            self.take("]")
            return f"{value}[{bit}]"
        return value

    def statement(self):
        kind, word, line, start = self.take()
        if word in ("input", "output", "inout", "wire"):
            bits = self.range()
            names = [self.take()[1]]
            while self.peek()[1] == ",":
                self.take(",")
                names.append(self.take()[1])
            self.take(";")
            if word != "wire":
                for name in names:
                    self.ports[name] = (word, bits)
            return
        if word == "assign":
            target = self.expression()
            self.take("=")
            source = self.expression()
            self.take(";")
            if not isinstance(target, str) or not isinstance(source, (str, tuple)):
                raise CheckError(f"unparsed netlist line {line}: assign of a bus")
            if isinstance(source, str):
                self.aliases.append((target, source))
            return
        if kind != "name":
            raise CheckError(f"unparsed netlist line {line}: {word!r}")
        cell = word
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = None if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        end = self.take(";")[3]
        self.instances[name] = (cell, pins, (start, end + 1))

    def cells(self):
        return {cell for cell, _, _ in self.instances.values()}

    def unconnected_cells(self):
        connected = {cell for cell, pins, _ in self.instances.values() if any(pins.values())}
        return self.cells() - connected

    # through buffers, inverters and assigns
    def chain_loads(self, net):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            match = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if match:
                found.append(("port", int(match.group(1)), inversions))
            for target in self.alias_loads.get(net, []):
                stack.append((target, inversions))
            for instance, pin in self.loads.get(net, []):
                cell, pins, _ = self.instances[instance]
                if pin == "SI" and SCAN_FLOP.match(cell):
                    found.append(("flop", instance, inversions))
                elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)) and isinstance(pins.get("Y"), str):
                    stack.append((pins["Y"], inversions + (1 if INVERTER.match(cell) else 0)))
        return found

    def trace(self, chain):
        net = f"scan_in[{chain}]"
        flops = []
        on_chain = set()
        inversions = 0
        while True:
            loads = self.chain_loads(net)
            after = flops[-1] if flops else net
            if not loads:
                return flops, inversions, f"breaks after {after}"
            if len(loads) > 1:
                return flops, inversions, f"forks after {after}"
            kind, target, path_inversions = loads[0]
            inversions += path_inversions
            if kind == "port":
                if target != chain:
                    return flops, inversions, f"ends on scan_out[{target}]"
                return flops, inversions, None
            if target in on_chain:
                return flops, inversions, f"meets {target} twice"
            flops.append(target)
            on_chain.add(target)
            inversions += 1
            net = self.instances[target][1].get("QN")
            if not isinstance(net, str):
                return flops, inversions, f"breaks at the open output of {target}"

    def tie(self, instance, pin, path):
        start, end = self.instances[instance][2]
        statement, count = re.subn(rf"\.{pin}\s*\([^)]*\)", f".{pin}(1'b0)", self.text[start:end])
        if count != 1:
            raise CheckError(f"{instance} has no single {pin} connection")
        with open(path, "w") as netlist:
            netlist.write(self.text[:start] + statement + self.text[end:])


# cell models
def liberty_files():
    files = []
    for flavor in FLAVORS.values():
        for group in LIBERTY_GROUPS:
            pattern = f"{FLOW_HOME}/platforms/asap7/lib/NLDM/asap7sc7p5t_{group}_{flavor}_TT_nldm_*.lib*"
            found = sorted(glob.glob(pattern))
            if len(found) != 1:
                raise CheckError(f"expected one Liberty file for {pattern}, found {len(found)}")
            files.append(found[0])
    return files


def clock_gate_model(name):
    return (f"module {name} (GCLK, ENA, SE, CLK);\n"
            "  output GCLK;\n"
            "  input ENA, SE, CLK;\n"
            "  reg enable_latched;\n"
            "  always @(CLK or ENA or SE)\n"
            "    if (!CLK)\n"
            "      enable_latched = ENA | SE;\n"
            "  assign GCLK = CLK & (enable_latched === 1'b1);\n"
            "endmodule\n")


# the kit's verilog has RVT cells only, so every flavour is modelled from the functions in its Liberty files.
# Yosys leaves out the clock gates, whose function is a state table. Their model passes no edge while the
# latched enable is unknown, so that a gate which reset cannot open keeps its registers unknown.
def write_cell_models(work):
    cells = os.path.join(work, "cells.v")
    gates = os.path.join(work, "clock_gates.v")
    libraries = liberty_files()
    commands = "; ".join(f"read_liberty -ignore_miss_func {library}" for library in libraries)
    run(["yosys", "-q", "-p", f"{commands}; write_verilog -noattr {cells}"], os.path.join(work, "cells.log"),
        "cell models from Liberty")
    names = []
    for library in libraries:
        if "_SEQ_" in library:
            with (gzip.open if library.endswith(".gz") else open)(library, "rt") as text:
                names += re.findall(r"^\s*cell\s*\(\s*\"?(ICG\w+?)\"?\s*\)", text.read(), re.M)
    if not names:
        raise CheckError("no clock gate cells in the Liberty files")
    with open(gates, "w") as models:
        models.write("".join(clock_gate_model(name) for name in sorted(set(names))))
    with open(cells) as text:
        modelled = set(re.findall(r"^module\s+(\w+)", text.read(), re.M)) | set(names)
    return [cells, gates], modelled


def write_stubs(netlist, modelled, work):
    missing = netlist.cells() - modelled - {"fakeram_256x128"}
    unconnected = netlist.unconnected_cells()
    without_model = sorted(missing - unconnected)
    if without_model:
        raise CheckError(f"no simulation model for {', '.join(without_model)}")
    stubs = os.path.join(work, "physical_cells.v")
    with open(stubs, "w") as models:
        models.write("".join(f"module {cell} ();\nendmodule\n" for cell in sorted(missing)))
    return stubs


# shift simulation
# icarus rather than verilator, which took three minutes to compile this netlist. Icarus builds it in seconds
# and shifts every chain in about half a minute.
def simulate(netlist_path, models, plusargs, work):
    image = os.path.join(work, "scan_shift_tb.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", "tb/scan_shift_tb.sv",
               "tb/fakeram_256x128.sv", *models, netlist_path]
    run(command, os.path.join(work, "build.log"), "iverilog build")
    log_path = os.path.join(work, "simulation.log")
    run(["vvp", "-n", image, *plusargs], log_path, "shift simulation")
    with open(log_path) as log:
        return log.read()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="stitched netlist, or a database to write it from")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--tie", metavar="CHAIN:POSITION:PIN",
                        help="simulate a copy of the netlist in which this pin (SI or SE) of one flip-flop is tied low")
    options = parser.parse_args()
    options.netlist = os.path.abspath(options.netlist)
    options.work = os.path.abspath(options.work)
    os.chdir(ROOT)
    os.makedirs(options.work, exist_ok=True)
    started = time.time()

    netlist_path = netlist_file(options.netlist, options.work)
    netlist = Netlist(netlist_path)
    scan_in = netlist.ports.get("scan_in")
    if scan_in is None or scan_in[0] != "input" or scan_in[1] is None:
        raise CheckError(f"{netlist_path} has no scan_in bus")
    chains = scan_in[1][0] - scan_in[1][1] + 1
    if chains != 8:
        raise CheckError(f"scan_in has {chains} bits, the bench drives 8")

    if options.tie:
        chain, position, pin = options.tie.split(":")
        flops, _, fault = netlist.trace(int(chain))
        if fault or int(position) >= len(flops) or pin not in ("SI", "SE"):
            raise CheckError(f"chain {chain} has no flip-flop {position} with a pin {pin}")
        netlist_path = os.path.join(options.work, "tied.v")
        netlist.tie(flops[int(position)], pin, netlist_path)
        print(f"scan_shift: {pin} of {flops[int(position)]}, flip-flop {position} of chain {chain}, tied low")
        netlist = Netlist(netlist_path)

    # chains from the netlist
    faults = []
    plusargs = []
    for chain in range(chains):
        flops, inversions, fault = netlist.trace(chain)
        if fault:
            faults.append(f"chain {chain} {fault}")
            print(f"scan_shift: chain {chain} {fault}, {len(flops)} flip-flops traced from scan_in[{chain}]")
        else:
            print(f"scan_shift: chain {chain} traced, {len(flops)} flip-flops and {inversions - len(flops)} inverters")
        plusargs += [f"+length{chain}={len(flops)}", f"+invert{chain}={inversions % 2}"]
    print(f"scan_shift: netlist {netlist_path}, {len(netlist.instances)} instances")

    models, modelled = write_cell_models(options.work)
    models.append(write_stubs(netlist, modelled, options.work))
    report = simulate(netlist_path, models, plusargs, options.work)

    results = re.findall(r"^scan_shift: chain (\d+) .* (PASS|FAIL)$", report, re.M)
    for line in report.splitlines():
        if line.startswith("scan_shift:"):
            print(line)
    if sorted(int(chain) for chain, _ in results) != list(range(chains)):
        raise CheckError("the simulation did not report every chain")
    faults += [f"chain {chain} failed to shift" for chain, verdict in results if verdict != "PASS"]
    if "SCAN SHIFT PASS" not in report:
        faults.append("the simulation gave no pass")
    print(f"scan_shift: {time.time() - started:.0f} s")
    if faults:
        print("SCAN SHIFT FAIL: " + "; ".join(faults))
        return 1
    print("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"SCAN SHIFT FAIL: {error}")
        sys.exit(1)
