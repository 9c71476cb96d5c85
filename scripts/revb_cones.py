# Fan-in cones of the changed and new registers of a netlist, written as a Tcl list for the ECO
import argparse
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


# Netlist
text = arguments.netlist.read_text()
cells = {}
driver = {}
for master, name, body in INSTANCE.findall(text):
    pins = {pin: bare(net) for pin, net in PIN.findall(body)}
    cells[bare(name)] = (master, pins)
    for pin, net in pins.items():
        if pin in OUTPUTS or pin.startswith(("A_DOUT", "B_DOUT")):
            driver[net] = (bare(name), pin)
inputs = set(INPUT.findall(text))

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
