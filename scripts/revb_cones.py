# Fan-in cones of the changed and new registers of a netlist, written as a Tcl list for the ECO
import argparse
import os
import random
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
INPUT = re.compile(r"^\s*input\s+(?:\[\d+:\d+\]\s+)?(\w+);", re.M)
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=Path, help="the synthesized netlist with the change")
parser.add_argument("diff", type=Path, help="report of revb_netlist_diff.py, with its new and allowed registers")
parser.add_argument("output", type=Path)
parser.add_argument("--base", type=Path, help="the base's synthesized netlist, whose matching gates are reused")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"FAIL cones: {message}")


def bare(name):
    return name.strip().lstrip("\\").strip()


def odb_name(name):
    # OpenROAD escapes the brackets of an escaped Verilog name.
    return bare(name).replace("[", "\\[").replace("]", "\\]")


def is_flop(master):
    return "_df" in master or master.startswith("sg13g2_sdf")


def is_buffer(master):
    return master.startswith("sg13g2_buf_") or master.startswith("sg13g2_dlygate")


# Netlists
def read_netlist(path):
    text = path.read_text()
    cells = {}
    driver = {}
    for master, name, body in INSTANCE.findall(text):
        pins = {pin: bare(net) for pin, net in PIN.findall(body)}
        cells[bare(name)] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS or pin.startswith(("A_DOUT", "B_DOUT")):
                driver[net] = (bare(name), pin)
    return cells, driver, set(INPUT.findall(text))


cells, driver, inputs = read_netlist(arguments.netlist)


# Logic functions
# Each net gets its value on a few thousand random patterns of the ports and cell outputs that the two netlists
# share, with the cells' functions taken from the kit's Liberty. Nets with equal values are candidates only,
# and a reuse is taken once the two cones agree on every pattern of their common inputs.
PATTERNS = 2048
MASK = (1 << PATTERNS) - 1
platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
liberty = platform / "lib/sg13g2_stdcell_slow_1p08V_125C.lib"


def cell_functions(path):
    if not path.is_file():
        fail(f"no Liberty {path}")
    functions = {}
    cell = pin = None
    for line in path.read_text().splitlines():
        if match := re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line):
            cell = match.group(1)
        elif match := re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line):
            pin = match.group(1)
        elif (match := re.match(r'\s*function\s*:\s*"([^"]*)"', line)) and cell and pin:
            text = match.group(1).strip()
            if text in ("0", "1"):
                functions[(cell, pin)] = text
            elif re.fullmatch(r"[\w!*+^() ]+", text):
                functions[(cell, pin)] = compile(text.replace("!", "~").replace("*", "&").replace("+", "|"),
                                                 f"{cell}.{pin}", "eval")
    return functions


functions = cell_functions(liberty)


class Logic:
    def __init__(self, cells, driver, inputs):
        self.cells, self.driver, self.inputs = cells, driver, inputs
        self.values = {}

    def leaf(self, net):
        # A port, or an output of a register, SRAM or clock gate, which both netlists name alike
        if net.split("[")[0] in self.inputs or net not in self.driver:
            return ("port", net)
        name, pin = self.driver[net]
        master = self.cells[name][0]
        if (master, pin) not in functions or is_flop(master) or master.startswith(("RM_", "sg13g2_slgcp")):
            return ("cell", name, pin)
        return None

    def evaluate(self, net, leaf_value, values):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                values[current] = leaf_value(leaf)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.cells[name]
            sources = {cell_pin: cell_net for cell_pin, cell_net in pins.items() if cell_pin not in OUTPUTS}
            waiting = [cell_net for cell_net in sources.values() if cell_net not in values]
            if waiting:
                stack.extend(waiting)
                continue
            function = functions[(master, pin)]
            if isinstance(function, str):
                values[current] = MASK if function == "1" else 0
            else:
                values[current] = eval(function, {}, {cell_pin: values[cell_net]
                                                      for cell_pin, cell_net in sources.items()}) & MASK
            stack.pop()
        return values[net]

    def of(self, net):
        return self.evaluate(net, lambda leaf: random.Random(repr(leaf)).getrandbits(PATTERNS), self.values)

    def support(self, net, limit):
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = self.leaf(current)
            if leaf is not None:
                leaves.add(leaf)
                if len(leaves) > limit:
                    return None
                continue
            name, _ = self.driver[current]
            stack.extend(cell_net for cell_pin, cell_net in self.cells[name][1].items() if cell_pin not in OUTPUTS)
        return leaves

    def exhaustive(self, net, order):
        width = 1 << len(order)
        patterns = {leaf: sum(1 << index for index in range(width) if index >> position & 1)
                    for position, leaf in enumerate(order)}
        return self.evaluate(net, lambda leaf: patterns[leaf], {})


def same_function(logic, net, other_logic, other_net, limit=14):
    support = logic.support(net, limit)
    if support is None or support != other_logic.support(other_net, limit):
        return False
    order = sorted(support)
    return logic.exhaustive(net, order) == other_logic.exhaustive(other_net, order)


# Gates of the base that the change can reuse, by function
reused = {}
if arguments.base:
    base_cells, base_driver, base_inputs = read_netlist(arguments.base)
    base_logic = Logic(base_cells, base_driver, base_inputs)
    base_nets = {}
    for net, (name, pin) in base_driver.items():
        master = base_cells[name][0]
        if base_logic.leaf(net) is not None or is_buffer(master):
            continue
        base_nets.setdefault(base_logic.of(net), []).append(net)
    logic = Logic(cells, driver, inputs)

# Registers
report = arguments.diff.read_text().splitlines()
if not any(line.startswith("PASS outside") for line in report):
    fail(f"{arguments.diff} does not show the netlists equal outside the changed registers")
new = [line.split(None, 1)[1] for line in report if line.startswith("new ")]
changed = [line.split(None, 1)[1] for line in report if line.startswith("allowed ")]
for name in new + changed:
    if name not in cells or not is_flop(cells[name][0]):
        fail(f"{name} is not a register of {arguments.netlist}")
if any(line.startswith("removed ") for line in report):
    fail("the change removes registers, which this ECO does not handle")

# Cut points
# A net of the cone that is a port, a register output or the input of an unchanged register exists in the
# routed base too, so the cone stops there. Buffers are looked through, since the flow rebuffers.
kept_inputs = {}
for name, (master, pins) in cells.items():
    if is_flop(master) and name not in new and name not in changed:
        kept_inputs.setdefault(pins["D"], name)


def source(net):
    while net in driver and is_buffer(cells[driver[net][0]][0]):
        net = cells[driver[net][0]][1]["A"]
    return net


kept_sources = {}
for net, name in kept_inputs.items():
    kept_sources.setdefault(source(net), name)

gates = {}
nets = {}


def reference(net):
    net = source(net)
    if net.split("[")[0] in inputs:
        return ["port", odb_name(net)]
    if net not in driver:
        fail(f"net {net} has no driver")
    name, pin = driver[net]
    master, pins = cells[name]
    if is_flop(master):
        return [pin.lower(), odb_name(name)]
    if net in kept_sources:
        return ["d", odb_name(kept_sources[net])]
    if master.startswith("sg13g2_tie"):
        return ["const", "1" if "hi" in master else "0"]
    if master.startswith(("RM_", "sg13g2_slgcp")):
        fail(f"the cone of a changed register reaches {name}, a {master}")
    if arguments.base and name not in gates and logic.of(net) not in (0, MASK):
        for base_net in base_nets.get(logic.of(net), []):
            if same_function(logic, net, base_logic, base_net):
                base_name, base_pin = base_driver[base_net]
                reused[base_name] = base_cells[base_name][0]
                return ["gate", odb_name(base_name), base_pin]
    if name not in gates:
        gates[name] = None
        connections = {}
        for cell_pin, cell_net in pins.items():
            connections[cell_pin] = ["net", nets.setdefault(cell_net, len(nets))] if cell_pin in OUTPUTS \
                else reference(cell_net)
        gates[name] = (master, connections)
    return ["net", nets[net]]


sys.setrecursionlimit(10000)
registers = []
for kind, names in (("changed", changed), ("new", new)):
    for name in names:
        master, pins = cells[name]
        registers.append((kind, odb_name(name), master, reference(pins["D"])))


# Output
def tcl(words):
    return "{" + " ".join(str(word) if re.fullmatch(r"[\w.]+", str(word)) else "{" + str(word) + "}"
                          for word in words) + "}"


with open(arguments.output, "w") as output:
    output.write(f"# Cones of {len(changed)} changed and {len(new)} new registers from {arguments.netlist}\n")
    output.write("set revb_registers {\n")
    for kind, name, master, data in registers:
        output.write(f"  {{{kind} {{{name}}} {master} {tcl(data)}}}\n")
    output.write("}\nset revb_gates {\n")
    for index, (name, (master, connections)) in enumerate(sorted(gates.items())):
        pins = " ".join(f"{pin} {tcl(data)}" for pin, data in sorted(connections.items()))
        output.write(f"  {{{index} {master} {{{pins}}}}}\n")
    output.write("}\n")

masters = {}
for master, _ in gates.values():
    masters[master] = masters.get(master, 0) + 1
summary = ", ".join(f"{count} {master}" for master, count in sorted(masters.items(), key=lambda item: -item[1]))
print(f"cones: {len(changed)} changed and {len(new)} new registers, {len(gates)} gates ({summary})")
print(f"cones: {len(reused)} gates of the base reused")
