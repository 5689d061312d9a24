import argparse
import glob
import gzip
import hashlib
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import SEQUENTIAL, read_netlist, is_output

LIBERTY = "build/platform/asap7_7m/lib/NLDM/*_SS_*.lib*"
OPERATORS = re.compile(r"^[A-Za-z0-9_()!*+^ ]*$")


def fail(message):
    print(f"eco_prove: FAIL {message}")
    sys.exit(1)


def tcl_words(text):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 0
            for end in range(index, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            if depth != 0:
                raise ValueError("unbalanced braces")
            words.append(text[index + 1:end])
            index = end + 1
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                if text[end] in "{}":
                    raise ValueError(f"brace inside word at {text[index:end + 1]}")
                end += 1
            words.append(text[index:end])
            index = end
    return words


def read_liberty(paths, masters):
    functions, outputs, inputs = {}, {}, {}
    for path in paths:
        cell = pin = None
        for line in gzip.open(path, "rt") if path.endswith(".gz") else open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1) if match.group(1) in masters else None
                continue
            if cell is None:
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if match and pin:
                (outputs if match.group(1) == "output" else inputs).setdefault(cell, set()).add(pin)
                continue
            match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
            if match and pin:
                functions[(cell, pin)] = match.group(1)
    return functions, outputs, inputs


parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True)
parser.add_argument("--new", required=True)
parser.add_argument("--patch", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--liberty", nargs="+")
parser.add_argument("--timeout", type=int, default=600)
parser.add_argument("--all", action="store_true")
args = parser.parse_args()

for path in (args.old, args.new, args.patch):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
liberty_paths = args.liberty or sorted(glob.glob(LIBERTY))
if not liberty_paths:
    fail(f"no Liberty files match {LIBERTY}")
os.makedirs(args.work, exist_ok=True)

release, release_inputs, release_outputs = read_netlist(args.old)
new, new_inputs, new_outputs = read_netlist(args.new)
if not release or not new:
    fail("no cells read from a netlist")

# patch
registers, gates, connections = [], [], []
try:
    for number, line in enumerate(open(args.patch), 1):
        if not line.strip():
            continue
        words = tcl_words(line)
        if words[0] == "register" and len(words) == 5:
            registers.append((words[1], words[2], [tcl_words(pair) for pair in tcl_words(words[3])],
                              tcl_words(words[4])))
        elif words[0] == "gate" and len(words) == 4:
            gates.append((words[1], words[2], [tcl_words(pair) for pair in tcl_words(words[3])], []))
        elif words[0] == "connect" and len(words) == 4:
            connections.append((words[1], words[2], words[3]))
        else:
            raise ValueError(f"unknown line {line.strip()[:80]}")
except (ValueError, IndexError) as error:
    fail(f"{args.patch} line {number}: {error}")

masters = {cell["master"] for cell in list(release.values()) + list(new.values())}
masters |= {master for _, master, _, _ in registers + gates}
functions, liberty_outputs, liberty_inputs = read_liberty(liberty_paths, masters)


def output_pin(master, pin):
    if master in liberty_outputs or master in liberty_inputs:
        return pin in liberty_outputs.get(master, ())
    return is_output(pin)


def sequential(cells, name):
    return bool(SEQUENTIAL.match(cells[name]["master"]))


# patched release netlist
patched = {name: {"master": cell["master"], "pins": dict(cell["pins"])} for name, cell in release.items()}


def reference(words):
    kind = words[0] if words else ""
    if kind == "existing" and len(words) == 3:
        net = release.get(words[1], {}).get("pins", {}).get(words[2])
        if net is None or not output_pin(release[words[1]]["master"], words[2]):
            raise ValueError(f"no output pin {words[1]}/{words[2]} in the release netlist")
        return net
    if kind == "port" and len(words) == 2:
        if words[1] not in release_inputs:
            raise ValueError(f"no input port {words[1]}")
        return words[1]
    if kind == "register" and len(words) == 3:
        return f"eco register {words[1]} {words[2]}"
    if kind == "gate" and len(words) == 3:
        return f"eco gate {words[1]} {words[2]}"
    if kind == "constant" and len(words) == 2 and words[1] in ("0", "1"):
        return "1'b" + words[1]
    raise ValueError(f"bad reference {{{' '.join(words)}}}")


try:
    for kind, items in (("register", registers), ("gate", gates)):
        for name, master, pins, _ in items:
            if name in patched:
                raise ValueError(f"{kind} {name} already exists")
            if master not in liberty_outputs:
                raise ValueError(f"{kind} {name}: {master} not in the Liberty files")
            cell = {"master": master, "pins": {}}
            for pin, words in pins:
                if output_pin(master, pin) or pin not in liberty_inputs.get(master, ()):
                    raise ValueError(f"{kind} {name}: {master} has no input pin {pin}")
                cell["pins"][pin] = reference(tcl_words(words))
            for pin in liberty_outputs[master]:
                cell["pins"][pin] = f"eco {kind} {name} {pin}"
            patched[name] = cell
    # a new register takes the clock of its first peer, so its CLK pin is proved as well
    for name, _, _, peers in registers:
        if not peers or peers[0] not in release or "CLK" not in release[peers[0]]["pins"]:
            raise ValueError(f"register {name} has no clock peer in the release netlist")
        patched[name]["pins"]["CLK"] = release[peers[0]]["pins"]["CLK"]
    for name, pin, words in connections:
        if name not in release or pin not in release[name]["pins"] or output_pin(release[name]["master"], pin):
            raise ValueError(f"connect to missing input pin {name}/{pin}")
        patched[name]["pins"][pin] = reference(tcl_words(words))
    added = {net for name, _, _, _ in registers + gates for net in patched[name]["pins"].values()
             if net.startswith("eco ") and net.split()[2] == name}
    for name, cell in patched.items():
        for pin, net in cell["pins"].items():
            if net.startswith("eco ") and net not in added:
                raise ValueError(f"{name}/{pin} refers to {net[4:]}, which the patch does not add")
        missing = liberty_inputs.get(cell["master"], set()) - set(cell["pins"])
        if name not in release and missing:
            raise ValueError(f"{name} leaves {' '.join(sorted(missing))} unconnected")
except ValueError as error:
    fail(f"{args.patch}: {error}")

# registers matched by instance name
only_new = sorted(name for name in new if sequential(new, name) and name not in patched)
only_patched = sorted(name for name in patched if sequential(patched, name) and name not in new)
if only_new or only_patched:
    fail(f"registers differ by name: new only {only_new[:3]}, patched only {only_patched[:3]}")
if new_outputs != release_outputs or new_inputs != release_inputs:
    fail("port lists differ")


def drivers(cells):
    driver = {}
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            if output_pin(cell["master"], pin):
                if net in driver:
                    fail(f"net {net} has two drivers, {driver[net][0]} and {name}")
                driver[net] = (name, pin)
    return driver


release_driver = drivers(release)
patched_driver = drivers(patched)
new_driver = drivers(new)

# pins whose cone the patch can reach: connections, new registers and the fanout of changed gates
loads = {}
for name, cell in patched.items():
    for pin, net in cell["pins"].items():
        if not output_pin(cell["master"], pin):
            loads.setdefault(net, []).append((name, pin))
targets = set()
changed = []
for name, pin, _ in connections:
    if sequential(patched, name):
        targets.add((name, pin))
    else:
        changed.append(name)
for name, _, _, _ in registers:
    targets.update((name, pin) for pin in patched[name]["pins"] if not output_pin(patched[name]["master"], pin))
seen = set(changed)
while changed:
    name = changed.pop()
    cell = patched[name]
    for pin, net in cell["pins"].items():
        if not output_pin(cell["master"], pin):
            continue
        if net in release_outputs:
            targets.add(("port", net))
        for load, load_pin in loads.get(net, []):
            if sequential(patched, load):
                targets.add((load, load_pin))
            elif load not in seen:
                seen.add(load)
                changed.append(load)
targets = sorted(targets)

# Pins outside the targets keep their release net and driver by construction, because the patch only adds
# cells and rewires the connected pins. Their equality with the new netlist is proved only with --all.
untouched = 0
for name, cell in release.items():
    if not sequential(release, name):
        continue
    for pin, net in cell["pins"].items():
        if output_pin(cell["master"], pin) or (name, pin) in targets:
            continue
        source = patched_driver.get(net)
        if patched[name]["pins"].get(pin) != net or source != release_driver.get(net) or source and source[0] in seen:
            fail(f"driver of {name}/{pin} changed outside the patch")
        untouched += 1
for port in release_outputs:
    source = patched_driver.get(port)
    if ("port", port) not in targets and (source != release_driver.get(port) or source and source[0] in seen):
        fail(f"driver of output port {port} changed outside the patch")


def structures(cells, driver):
    memo = {}
    for start in driver:
        stack = [start]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            source = driver.get(net)
            if source is None or sequential(cells, source[0]):
                memo[net] = repr(source or net)
                stack.pop()
                continue
            cell = cells[source[0]]
            inputs = sorted((pin, value) for pin, value in cell["pins"].items()
                            if not output_pin(cell["master"], pin))
            pending = [value for _, value in inputs if value not in memo]
            if pending:
                stack.extend(pending)
                continue
            key = repr((cell["master"], source[1], [(pin, memo[value]) for pin, value in inputs]))
            memo[net] = hashlib.sha1(key.encode()).hexdigest()
            stack.pop()
    return memo


# identical cells down to the cut points need no solver
identical = 0
if args.all:
    patched_structure = structures(patched, patched_driver)
    new_structure = structures(new, new_driver)
    points = [(name, pin, net) for name, cell in new.items() if sequential(new, name)
              for pin, net in cell["pins"].items() if not output_pin(cell["master"], pin)]
    points += [("port", port, port) for port in new_outputs]
    touched = set(targets)
    for name, pin, net in points:
        patched_net = pin if name == "port" else patched[name]["pins"].get(pin)
        if (name, pin) in touched:
            continue
        if patched_structure.get(patched_net, patched_net) == new_structure.get(net, net):
            identical += 1
        else:
            targets.append((name, pin))

# combinational cones with registers, clock gates and macro outputs as shared free inputs
leaves = {}


def cone(cells, driver, tag, lines):
    names = {}

    def signal(net):
        if net in ("1'b0", "1'b1"):
            return net
        if net in names:
            return names[net]
        source = driver.get(net)
        if source is None or sequential(cells, source[0]):
            key = ("port", net) if source is None else source
            if source is None and net not in release_inputs:
                fail(f"{tag} net {net} has no driver")
            names[net] = leaves.setdefault(key, f"leaf_{len(leaves)}")
            return names[net]
        names[net] = f"{tag}_{len(names)}"
        stack.append(net)
        return names[net]

    stack = []
    for index, (name, pin) in enumerate(targets):
        net = pin if name == "port" else cells[name]["pins"].get(pin)
        if net is None:
            fail(f"{name}/{pin} unconnected in the {tag} netlist")
        lines.append(f"  assign y{index} = {signal(net)};")
    while stack:
        net = stack.pop()
        name, pin = driver[net]
        cell = cells[name]
        function = functions.get((cell["master"], pin))
        if function is None or not OPERATORS.match(function):
            fail(f"no usable Liberty function for {cell['master']}/{pin}")
        terms = {}
        for input_pin, input_net in cell["pins"].items():
            if not output_pin(cell["master"], input_pin):
                terms[input_pin] = signal(input_net)
        try:
            expression = re.sub(r"[A-Za-z_]\w*", lambda match: terms[match.group(0)], function)
        except KeyError as error:
            fail(f"{name} ({cell['master']}) has no connection for pin {error}")
        lines.append(f"  assign {names[net]} = {expression.replace('*', '&').replace('+', '|')};")
    return names


modules = {}
for tag, cells, driver in (("gold", new, new_driver), ("gate", patched, patched_driver)):
    lines = []
    modules[tag] = (cone(cells, driver, tag, lines), lines)
inputs = sorted(leaves.values(), key=lambda leaf: int(leaf.split("_")[1]))
for tag, (names, lines) in modules.items():
    with open(os.path.join(args.work, f"{tag}.v"), "w") as out:
        ports = [f"input {leaf}" for leaf in inputs] + [f"output y{index}" for index in range(len(targets))]
        out.write(f"module {tag}({', '.join(ports)});\n")
        out.writelines(f"  wire {wire};\n" for wire in names.values() if wire.startswith(tag))
        out.write("\n".join(lines) + "\nendmodule\n")

with open(os.path.join(args.work, "prove.ys"), "w") as out:
    out.write("read_verilog gold.v\nread_verilog gate.v\n")
    out.write("miter -equiv -flatten -make_outputs gold gate miter\nhierarchy -top miter\nopt_clean\n")
    out.write(f"sat -timeout {args.timeout} -prove trigger 0 -show-outputs miter\n")
log = os.path.join(args.work, "prove.log")
try:
    result = subprocess.run(["yosys", "-q", "-l", "prove.log", "prove.ys"], cwd=args.work, capture_output=True,
                            text=True)
except OSError as error:
    fail(f"cannot run yosys: {error}")
if result.returncode != 0:
    fail(f"yosys exited with {result.returncode}: {(result.stdout + result.stderr).strip()[-200:]}")
full = open(log).read()

if "SAT proof finished - no model found: SUCCESS!" not in full:
    if "SAT proof finished - model found: FAIL!" not in full:
        fail(f"{len(targets)} pins undecided, see {log}")
    values = dict(re.findall(r"\\(g\w+_y\d+)\s+(\d+)", full))
    differing = [(name, pin) for index, (name, pin) in enumerate(targets)
                 if values.get(f"gold_y{index}") != values.get(f"gate_y{index}")]
    for name, pin in differing:
        print(f"eco_prove: FAIL {'output port ' if name == 'port' else ''}{pin if name == 'port' else name + '/' + pin}"
              f" differs from {args.new}")
    fail(f"pins that differ in the counterexample in {log}: {len(differing)}")
print(f"eco_prove: {len(targets)} pins proved equal")
if args.all:
    print(f"eco_prove: {identical} other pins have the same cells as the new netlist")
else:
    print(f"eco_prove: {untouched} other sequential pins keep their release driver")
