#!/usr/bin/env python3
# Workload power by unit and by class, from sign-off's power report
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_netlist(path):
    text = open(path).read()
    module = text.find("module ")
    if module < 0:
        fail(f"{path}: no module")
    insts = {}
    statement = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for chunk in text[module:].split(";"):
        chunk = chunk.strip()
        if not chunk or chunk.startswith(("module", "input", "output", "wire", "assign", "endmodule", "inout", "`")):
            continue
        match = statement.match(chunk)
        if not match:
            continue
        master, name, body = match.groups()
        pins = {p: n.strip().lstrip("\\") for p, n in pin.findall(body)}
        insts[name.lstrip("\\")] = (master, pins)
    if not insts:
        fail(f"{path}: no instances read")
    return insts


def read_activity(path):
    rates = {}
    line_form = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(path):
        line = line.strip()
        if not line:
            continue
        if line.startswith("foreach {objects setter}"):
            break
        match = line_form.match(line)
        if not match:
            fail(f"{path}: unparsed line: {line[:80]}")
        rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if "clk" not in rates:
        fail(f"{path}: no activity for clk")
    return rates


def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail(f"{path}: unexpected header {header}")
        total = header.index("total_w")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}: unparsed line: {line[:80]}")
            power[fields[0]] = (fields[1], float(fields[total]))
    return power


def is_flop(master):
    return master.startswith(("sg13g2_sdf", "sg13g2_dfr", "sg13g2_dll"))


def unit_of(name):
    head = name.split(".")[0]
    return head if head.startswith("u_") else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power", required=True, help="power/instances.tsv")
    parser.add_argument("--activity", required=True, help="activity/activity.tcl")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    insts = read_netlist(args.netlist)
    power = read_power(args.power)
    rates = read_activity(args.activity)
    clock_rate = rates["clk"]

    missing = [name for name, (master, _) in insts.items() if name not in power and not master.startswith(("sg13g2_fill", "sg13g2_decap"))]
    if missing:
        fail(f"{len(missing)} netlist instances have no power, first {missing[0]}")

    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in insts.items():
        for pin_name, net in pins.items():
            if pin_name in OUTPUT_PINS or pin_name.startswith(("A_DOUT", "B_DOUT")):
                drivers[net] = name
            else:
                loads[net].append((name, pin_name))

    # Clock network from each clock port through buffers, delay cells and gates
    clock_cells = {}
    gated_nets = set()
    for root in ("clk", "ring_clk"):
        stack = [(root, False)]
        seen = set()
        while stack:
            net, gated = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if gated:
                gated_nets.add(net)
            for name, pin_name in loads[net]:
                master = insts[name][0]
                if master.startswith(("sg13g2_buf", "sg13g2_dlygate", "sg13g2_clkbuf", "sg13g2_inv")):
                    clock_cells[name] = root
                    output = insts[name][1].get("X", insts[name][1].get("Y"))
                    if output is not None:
                        stack.append((output, gated))
                elif master.startswith("sg13g2_slgcp") and pin_name == "CLK":
                    clock_cells[name] = root
                    stack.append((insts[name][1]["GCLK"], True))

    def clock_level(name):
        master = insts[name][0]
        if clock_cells[name] == "ring_clk":
            return "clock: ring tree"
        if master.startswith("sg13g2_slgcp"):
            return "clock gates"
        if "X" not in insts[name][1]:
            return "clock: dummy loads"
        if name.startswith("clock_pad_") or name.startswith("clock_sram_pad_") or master.startswith("sg13g2_dlygate"):
            return "clock: balance pads"
        if name.startswith("clock_sram_"):
            return "clock: SRAM branch"
        if name.startswith("clock_trunk_"):
            return "clock: trunk"
        if re.match(r"clock_branch_[ns]_(east|west)_\d+$", name):
            return "clock: branches"
        if name.endswith(("_registers", "_gates")) and name.startswith("clock_"):
            return "clock: taps"
        output = insts[name][1].get("X")
        sinks = loads.get(output, [])
        if sinks and all(is_flop(insts[s][0]) and p == "CLK" for s, p in sinks):
            return "clock: leaves"
        return "clock: local trees"

    # Each logic cell is charged to the unit of the nearest register or macro that it feeds.
    unit = {}
    frontier = collections.deque()
    for name, (master, pins) in insts.items():
        if is_flop(master) or master.startswith("RM_IHP"):
            unit[name] = unit_of(name)
            frontier.append(name)
    while frontier:
        name = frontier.popleft()
        for pin_name, net in insts[name][1].items():
            if pin_name in OUTPUT_PINS or pin_name in CLOCK_PINS or pin_name.startswith(("A_DOUT", "B_DOUT")):
                continue
            driver = drivers.get(net)
            if driver is None or driver in unit or driver in clock_cells:
                continue
            unit[driver] = unit[name]
            frontier.append(driver)

    groups = collections.defaultdict(float)
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    flops = collections.defaultdict(lambda: [0, 0, 0.0])
    for name, (master, total) in power.items():
        if total == 0.0 and master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        if name in clock_cells:
            kind = clock_level(name)
            owner = "clock"
        elif master.startswith("RM_IHP"):
            kind = "SRAM macros"
            owner = unit_of(name)
        elif is_flop(master):
            clock_net = insts[name][1].get("CLK")
            if clock_net is None:
                fail(f"{name}: register without a clock pin")
            gated = clock_net in gated_nets
            kind = "gated registers" if gated else "free registers"
            owner = unit_of(name)
            entry = flops[owner]
            entry[0] += 1
            entry[1] += gated
            rate = rates.get(f"{name}.CLK")
            if rate is None:
                fail(f"no activity for the clock pin of {name}")
            entry[2] += rate / clock_rate
        elif master.startswith("sg13g2_dlygate"):
            kind = "hold and delay cells"
            owner = unit.get(name, "unreached")
        elif master.startswith("sg13g2_buf"):
            kind = "repair buffers"
            owner = unit.get(name, "unreached")
        elif master.startswith(("sg13g2_antennanp", "sg13g2_tie")):
            kind = "ties and diodes"
            owner = unit.get(name, "unreached")
        else:
            kind = "datapath and control"
            owner = unit.get(name, "unreached")
        groups[kind] += total
        units[owner][kind] += total

    total_mw = sum(groups.values()) * 1e3
    print(f"Workload power breakdown {args.label}".rstrip())
    print()
    print(f"{'class':<24} {'mW':>8} {'share':>7}")
    for kind, watts in sorted(groups.items(), key=lambda item: -item[1]):
        print(f"{kind:<24} {watts * 1e3:8.3f} {watts * 1e3 / total_mw:7.1%}")
    print(f"{'total':<24} {total_mw:8.3f}")
    print()
    print(f"{'unit':<16} {'mW':>8} {'regs mW':>8} {'logic mW':>8} {'flops':>6} {'gated':>6} {'clock on':>8}")
    for owner, kinds in sorted(units.items(), key=lambda item: -sum(item[1].values())):
        count, gated, on = flops.get(owner, [0, 0, 0.0])
        registers = kinds.get("gated registers", 0.0) + kinds.get("free registers", 0.0)
        logic = sum(kinds.values()) - registers - kinds.get("SRAM macros", 0.0)
        efficiency = f"{on / count:8.1%}" if count else f"{'':>8}"
        print(f"{owner:<16} {sum(kinds.values()) * 1e3:8.3f} {registers * 1e3:8.3f} {logic * 1e3:8.3f} {count:6d} {gated:6d} {efficiency}")
    count = sum(entry[0] for entry in flops.values())
    on = sum(entry[2] for entry in flops.values())
    print(f"{'all registers':<16} {'':>8} {'':>8} {'':>8} {count:6d} {sum(entry[1] for entry in flops.values()):6d} {on / count:8.1%}")


if __name__ == "__main__":
    main()
