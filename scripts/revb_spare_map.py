# Remaps the rev B cones onto the spare cell masters, for a metal-only ECO
import argparse
import json
import os
import random
import re
import subprocess
import sys
import tempfile
import time
from pathlib import Path

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
LEAF_WORDS = {"q": 2, "d": 2, "port": 2, "gate": 3, "const": 2}
REGISTER_KINDS = {"changed", "new"}
PATTERNS = 256
MASK = (1 << PATTERNS) - 1

platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
parser = argparse.ArgumentParser()
parser.add_argument("cones", type=Path, help="cones of revb_cones.py")
parser.add_argument("output", type=Path)
parser.add_argument("--masters", nargs="+", required=True, help="the spare cell masters")
parser.add_argument("--report", type=Path)
parser.add_argument("--liberty", type=Path, default=platform / "lib/sg13g2_stdcell_slow_1p08V_125C.lib")
parser.add_argument("--work", type=Path, help="keeps the Verilog, scripts and logs of the Yosys runs here")
parser.add_argument("--bad-case", action="store_true",
                    help="swap one gate input before the proof, which must then fail")
arguments = parser.parse_args()
started = time.monotonic()


def fail(message):
    sys.exit(f"FAIL spare_map: {message}")


# Tcl lists
# Only what revb_cones.py writes: braced or bare words, no quotes, substitutions or backslashes outside braces.
def braced_word(text, start, where):
    depth = 0
    position = start
    while position < len(text):
        character = text[position]
        if character == "\\":
            position += 2
            continue
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:position], position + 1
        position += 1
    fail(f"unbalanced braces in {where}")


def split_list(text, where):
    words = []
    position = 0
    while position < len(text):
        character = text[position]
        if character.isspace():
            position += 1
        elif character == "{":
            word, position = braced_word(text, position, where)
            if position < len(text) and not text[position].isspace():
                fail(f"characters after a closing brace in {where}: {text!r}")
            words.append(word)
        elif character in "\"\\}":
            fail(f"unsupported character {character!r} in {where}: {text!r}")
        else:
            end = position
            while end < len(text) and not text[end].isspace() and text[end] not in "{}\"\\":
                end += 1
            words.append(text[position:end])
            position = end
    return words


def split_commands(text, where):
    commands = []
    position = 0
    while position < len(text):
        line = text.count("\n", 0, position) + 1
        character = text[position]
        if character.isspace() or character == ";":
            position += 1
            continue
        if character == "#":
            end = text.find("\n", position)
            position = len(text) if end < 0 else end
            continue
        words = []
        while position < len(text) and text[position] not in "\n;":
            character = text[position]
            if character in " \t\r":
                position += 1
            elif character == "{":
                word, position = braced_word(text, position, f"{where} line {line}")
                if position < len(text) and not text[position].isspace() and text[position] != ";":
                    fail(f"{where} line {line}: characters after a closing brace")
                words.append(word)
            elif character in "\"\\[]$}":
                fail(f"{where} line {line}: unsupported character {character!r}")
            else:
                end = position
                while end < len(text) and not text[end].isspace() and text[end] not in ";{}\"\\[]$":
                    end += 1
                words.append(text[position:end])
                position = end
        commands.append((line, words))
    return commands


def tcl(words):
    return "{" + " ".join(word if re.fullmatch(r"[\w.]+", word) else "{" + word + "}" for word in words) + "}"


# Cones files
def parse_reference(text, where):
    words = split_list(text, where)
    if not words:
        fail(f"empty reference in {where}")
    kind = words[0]
    if kind == "net":
        if len(words) != 2 or not words[1].isdigit():
            fail(f"bad net reference {{{text}}} in {where}")
        return ("net", int(words[1]))
    if kind not in LEAF_WORDS or len(words) != LEAF_WORDS[kind]:
        fail(f"unknown reference {{{text}}} in {where}")
    if kind == "const" and words[1] not in ("0", "1"):
        fail(f"bad constant {{{text}}} in {where}")
    return tuple(words)


def parse_cones(text, where):
    lists = {}
    for line, words in split_commands(text, where):
        if len(words) != 3 or words[0] != "set" or words[1] not in ("revb_registers", "revb_gates"):
            fail(f"{where} line {line}: unparsed command {' '.join(words)[:80]!r}")
        if words[1] in lists:
            fail(f"{where} line {line}: {words[1]} set twice")
        lists[words[1]] = split_list(words[2], f"{where} {words[1]}")
    for name in ("revb_registers", "revb_gates"):
        if name not in lists:
            fail(f"{where} has no {name}")

    registers = []
    for entry in lists["revb_registers"]:
        context = f"{where} register {{{entry[:80]}}}"
        words = split_list(entry, context)
        if len(words) != 4 or words[0] not in REGISTER_KINDS:
            fail(f"unparsed entry in {context}")
        kind, name, master, data = words
        registers.append((kind, name, master, parse_reference(data, context)))

    gates = {}
    for entry in lists["revb_gates"]:
        context = f"{where} gate {{{entry[:80]}}}"
        words = split_list(entry, context)
        if len(words) != 3 or not words[0].isdigit():
            fail(f"unparsed entry in {context}")
        index, master, pin_text = int(words[0]), words[1], words[2]
        if index in gates:
            fail(f"gate index {index} repeats in {where}")
        pin_words = split_list(pin_text, context)
        if len(pin_words) % 2:
            fail(f"odd pin list in {context}")
        pins = {}
        for pin, data in zip(pin_words[0::2], pin_words[1::2]):
            if pin in pins:
                fail(f"pin {pin} repeats in {context}")
            pins[pin] = parse_reference(data, context)
        gates[index] = (master, pins)
    return registers, gates


# Liberty
# Pins inside a scan flop's test_cell group are not the cell's own.
LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;', re.S)
SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}


def read_liberty(path):
    if not path.is_file():
        fail(f"no Liberty {path}")
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    cells = {}
    stack = []
    for match in LIBERTY_TOKEN.finditer(text):
        group, name, closing, attribute, value = match.groups()
        if group:
            stack.append((group, name.strip().strip('"')))
            if group == "cell" and len(stack) == 2:
                cells[stack[-1][1]] = {"pins": {}, "functions": {}, "sequential": False}
            elif group in SEQUENTIAL_GROUPS and len(stack) == 3 and stack[1][0] == "cell":
                cells[stack[1][1]]["sequential"] = True
        elif closing:
            if stack:
                stack.pop()
        elif len(stack) == 3 and stack[1][0] == "cell" and stack[2][0] == "pin":
            cell, pin = cells[stack[1][1]], stack[2][1]
            value = value.strip().strip('"').strip()
            if attribute == "direction":
                cell["pins"][pin] = value
            elif attribute == "function":
                cell["functions"][pin] = value
    if not cells:
        fail(f"no cells in {path}")
    return cells


def compile_function(text, cell, pin):
    if text in ("0", "1"):
        return int(text)
    if not re.fullmatch(r"[\w!*&+|^() ]+", text) or re.search(r"\w\s+\w", text):
        return None
    return compile(text.replace("!", "~").replace("*", "&").replace("+", "|"), f"{cell}.{pin}", "eval")


def combinational(cells, master):
    cell = cells.get(master)
    if cell is None or cell["sequential"]:
        return None
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    inputs = sorted(pin for pin, direction in cell["pins"].items() if direction == "input")
    if len(outputs) != 1 or outputs[0] not in cell["functions"] or len(inputs) + 1 != len(cell["pins"]):
        return None
    function = compile_function(cell["functions"][outputs[0]], master, outputs[0])
    if function is None:
        return None
    return inputs, outputs[0], function


def evaluate(function, values, mask):
    if isinstance(function, int):
        return mask if function else 0
    return eval(function, {}, dict(values)) & mask


def is_buffer(master):
    cell = combinational(liberty, master)
    return cell is not None and len(cell[0]) == 1 and liberty[master]["functions"][cell[1]] == cell[0][0]


liberty = read_liberty(arguments.liberty)
masters = list(dict.fromkeys(arguments.masters))
for master in masters:
    if master not in liberty:
        fail(f"master {master} is not a cell of {arguments.liberty}")
    if combinational(liberty, master) is None:
        fail(f"master {master} is not a single-output combinational cell with a function")


# Cone checks
def check_cones(registers, gates, where):
    drivers = {}
    for index, (master, pins) in gates.items():
        cell = combinational(liberty, master)
        if cell is None:
            fail(f"{where} gate {index}: {master} is not a single-output combinational cell of the Liberty")
        inputs, output, _ = cell
        if set(pins) != set(inputs) | {output}:
            fail(f"{where} gate {index}: pins {' '.join(sorted(pins))} do not match {master}'s "
                 f"{' '.join(sorted(inputs + [output]))}")
        if output not in OUTPUTS:
            fail(f"{where} gate {index}: unexpected output pin {output} of {master}")
        if pins[output][0] != "net":
            fail(f"{where} gate {index}: output {output} is not a cone net")
        for pin in inputs:
            if pin in OUTPUTS:
                fail(f"{where} gate {index}: unexpected input pin {pin} of {master}")
        net = pins[output][1]
        if net in drivers:
            fail(f"{where}: net {net} has two drivers, gates {drivers[net]} and {index}")
        drivers[net] = index
    readers = [(f"gate {index}", data) for index, (master, pins) in gates.items()
               for pin, data in pins.items() if pin != combinational(liberty, master)[1]]
    readers += [(f"register {name}", data) for _, name, _, data in registers]
    for reader, data in readers:
        if data[0] == "net" and data[1] not in drivers:
            fail(f"{where} {reader}: net {data[1]} has no driver")
    state = {}
    for start in gates:
        stack = [(start, False)]
        while stack:
            index, done = stack.pop()
            if done:
                state[index] = "done"
                continue
            if state.get(index) == "done":
                continue
            if state.get(index) == "open":
                fail(f"{where}: combinational loop through gate {index}")
            state[index] = "open"
            stack.append((index, True))
            master, pins = gates[index]
            output = combinational(liberty, master)[1]
            for pin, data in pins.items():
                if pin != output and data[0] == "net" and state.get(drivers[data[1]]) != "done":
                    stack.append((drivers[data[1]], False))


# Input cones
if not arguments.cones.is_file():
    fail(f"no cones file {arguments.cones}")
registers, gates = parse_cones(arguments.cones.read_text(), str(arguments.cones))
if not registers:
    fail(f"{arguments.cones} has no registers")
check_cones(registers, gates, str(arguments.cones))

# Leaves
leaves = {}
for data in [data for _, _, _, data in registers] + \
        [data for index in sorted(gates) for data in gates[index][1].values()]:
    if data[0] not in ("net", "const"):
        leaves.setdefault(data, f"leaf_{len(leaves)}")


# Verilog
def expression(data):
    if data[0] == "net":
        return f"net_{data[1]}"
    if data[0] == "const":
        return f"1'b{data[1]}"
    return leaves[data]


def verilog(module, gates, outputs):
    ports = [f"input {name}" for name in leaves.values()] + [f"output {name}" for name, _ in outputs]
    nets = sorted({data[1] for _, pins in gates.values() for data in pins.values() if data[0] == "net"})
    lines = [f"module {module} ({', '.join(ports)});"] + [f"  wire net_{net};" for net in nets]
    for index in sorted(gates):
        master, pins = gates[index]
        connections = ", ".join(f".{pin}({expression(data)})" for pin, data in sorted(pins.items()))
        lines.append(f"  {master} gate_{index} ({connections});")
    for name, data in outputs:
        lines.append(f"  assign {name} = {expression(data)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Yosys runs
def yosys(work, name, script):
    (work / f"{name}.ys").write_text(script)
    log = work / f"{name}.log"
    result = subprocess.run(["yosys", "-l", str(log), "-s", str(work / f"{name}.ys")],
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    text = log.read_text() if log.is_file() else ""
    errors = [line.strip() for line in text.splitlines() + result.stderr.splitlines()
              if line.startswith("ERROR") or line.startswith("ABC: Error")]
    errors = list(dict.fromkeys(errors))
    return result.returncode, text, errors


def read_kit(path):
    # Without -lib, so that the cells carry their logic; the clock gate has a state table only.
    return f"read_liberty -ignore_miss_func {path}\n"


# Mapping
def map_cones(work):
    cone_outputs = sorted({data for _, _, _, data in registers if data[0] == "net"}, key=lambda data: data[1])
    outputs = [(f"cone_{data[1]}", data) for data in cone_outputs]
    if not outputs:
        return {}, {}
    (work / "cones.v").write_text(verilog("cones", gates, outputs))
    # ABC gives up with "status B" when every buffer is a dont_use, so one buffer stays in its library and is
    # looked through when the result is read back.
    buffers = [cell for cell in sorted(liberty) if is_buffer(cell)]
    allowed = set(masters) | set(buffers[:1] if not any(is_buffer(master) for master in masters) else [])
    dont_use = " ".join(f"-dont_use {cell}" for cell in sorted(liberty) if cell not in allowed)
    script = (read_kit(arguments.liberty)
              + f"read_verilog {work / 'cones.v'}\n"
              + "hierarchy -check -top cones\nflatten\nhierarchy -top cones\n"
              + "opt\ntechmap\nopt\n"
              + f"abc -liberty {arguments.liberty} {dont_use} -D 7518\n"
              + "opt_clean -purge\n"
              + f"write_json {work / 'mapped.json'}\n")
    code, _, errors = yosys(work, "map", script)
    if code:
        fail(f"ABC could not map onto {' '.join(masters)}: {'; '.join(errors) or 'see ' + str(work / 'map.log')}")
    module = json.loads((work / "mapped.json").read_text())["modules"].get("cones")
    if module is None:
        fail("the mapped netlist has no module cones")
    return module, dict(outputs)


def read_mapped(module, cone_outputs):
    port_bits = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            if len(port["bits"]) != 1:
                fail(f"mapped port {name} is {len(port['bits'])} bits wide")
            port_bits[port["bits"][0]] = name
    leaf_of = {name: data for data, name in leaves.items()}

    # Drivers of the mapped bits
    bit_drivers = {}
    for name, cell in module["cells"].items():
        signature = combinational(liberty, cell["type"])
        if signature is None:
            fail(f"mapped cell {name} is a {cell['type']}, which is no combinational kit cell")
        if set(cell["connections"]) != set(signature[0]) | {signature[1]}:
            fail(f"mapped cell {name} has pins {' '.join(sorted(cell['connections']))}")
        for bit in cell["connections"][signature[1]]:
            if bit in bit_drivers or bit in port_bits:
                fail(f"mapped bit {bit} has two drivers")
            bit_drivers[bit] = name

    # Gates of the masters
    new_gates = {}
    known = {}
    resolved = {}

    def resolve(bit):
        if bit in ("0", "1"):
            return ("const", bit)
        if bit in resolved:
            return resolved[bit]
        if bit in port_bits:
            resolved[bit] = leaf_of[port_bits[bit]]
            return resolved[bit]
        if bit not in bit_drivers:
            fail(f"mapped bit {bit} has no driver")
        name = bit_drivers[bit]
        cell = module["cells"][name]
        inputs, output, function = combinational(liberty, cell["type"])
        connections = {}
        for input_pin in inputs:
            bits = cell["connections"].get(input_pin, [])
            if len(bits) != 1:
                fail(f"mapped cell {name} has pin {input_pin} unconnected")
            connections[input_pin] = resolve(bits[0])

        # Constant inputs, buffers and ties
        constants = {pin: int(data[1]) for pin, data in connections.items() if data[0] == "const"}
        free = [pin for pin in inputs if pin not in constants]
        width = 1 << len(free)
        patterns = {pin: sum(1 << index for index in range(width) if index >> position & 1)
                    for position, pin in enumerate(free)}
        patterns.update({pin: (1 << width) - 1 if value else 0 for pin, value in constants.items()})
        table = evaluate(function, patterns, (1 << width) - 1)
        if table in (0, (1 << width) - 1):
            result = ("const", "1" if table else "0")
        elif same := [pin for pin in free if patterns[pin] == table]:
            result = connections[same[0]]
        elif cell["type"] in masters:
            key = (cell["type"], tuple(sorted(connections.items())))
            if key not in known:
                index = len(new_gates)
                new_gates[index] = (cell["type"], {**connections, output: ("net", index)})
                known[key] = ("net", index)
            result = known[key]
        else:
            fail(f"mapped cell {name} is a {cell['type']}, which is not among the masters")
        resolved[bit] = result
        return result

    references = {}
    for name, data in cone_outputs.items():
        bits = module["ports"].get(name, {}).get("bits", [])
        if len(bits) != 1:
            fail(f"mapped netlist lacks output {name}")
        references[data] = resolve(bits[0])
    return new_gates, references


# Simulation
# Only to pick a swap for --bad-case that surely changes a register; the proof itself is Yosys's.
def simulate(registers, gates, drivers):
    generator = random.Random(7518)
    values = {data: generator.getrandbits(PATTERNS) for data in leaves}
    values[("const", "0")], values[("const", "1")] = 0, MASK
    nets = {}

    def value(data):
        if data[0] != "net":
            return values[data]
        if data[1] not in nets:
            master, pins = gates[drivers[data[1]]]
            inputs, _, function = combinational(liberty, master)
            nets[data[1]] = evaluate(function, {pin: value(pins[pin]) for pin in inputs}, MASK)
        return nets[data[1]]

    return [value(data) for _, _, _, data in registers]


def spoil(registers, gates):
    expected = simulate(registers, gates, {pins[combinational(liberty, master)[1]][1]: index
                                           for index, (master, pins) in gates.items()})
    inputs = [(index, pin) for index, (master, pins) in sorted(gates.items()) for pin in sorted(pins)
              if pin != combinational(liberty, master)[1] and pins[pin][0] not in ("net", "const")]
    for first, (index, pin) in enumerate(inputs):
        for other_index, other_pin in inputs[first + 1:]:
            if gates[index][1][pin] == gates[other_index][1][other_pin]:
                continue
            trial = {key: (master, dict(pins)) for key, (master, pins) in gates.items()}
            trial[index][1][pin], trial[other_index][1][other_pin] = \
                gates[other_index][1][other_pin], gates[index][1][pin]
            drivers = {pins[combinational(liberty, master)[1]][1]: key for key, (master, pins) in trial.items()}
            if simulate(registers, trial, drivers) != expected:
                print(f"spare_map: bad case swaps gate {index} pin {pin} with gate {other_index} pin {other_pin}")
                return trial
    fail("--bad-case found no swap of two leaf inputs that changes a register")


# Proof
def prove(work, mapped_registers, mapped_gates):
    gold = verilog("gold", gates, [(f"register_{i}", data) for i, (_, _, _, data) in enumerate(registers)])
    gate = verilog("gate", mapped_gates,
                   [(f"register_{i}", data) for i, (_, _, _, data) in enumerate(mapped_registers)])
    (work / "proof.v").write_text(gold + gate)
    script = (read_kit(arguments.liberty)
              + f"read_verilog {work / 'proof.v'}\n"
              + "hierarchy -check\n"
              + "miter -equiv -flatten -make_outputs gold gate miter\n"
              + "hierarchy -top miter\n"
              + "sat -verify -prove trigger 0 -show-ports miter\n")
    code, log, errors = yosys(work, "proof", script)
    if code == 0 and "SAT proof finished - no model found: SUCCESS!" in log:
        return

    # Registers of the counterexample
    values = dict(re.findall(r"^\s*\\((?:gold|gate)_register_\d+)\s+\S+\s+\S+\s+(\S+)\s*$", log, re.M))
    differing = [name for i, (_, name, _, _) in enumerate(registers)
                 if values.get(f"gold_register_{i}", "") != values.get(f"gate_register_{i}", "")]
    if differing:
        fail(f"the remapped D differs from the input's for {', '.join(differing)}")
    fail(f"the equivalence proof did not finish: {'; '.join(errors) or 'see ' + str(work / 'proof.log')}")


# Output
def cones_text(mapped_registers, mapped_gates):
    changed = sum(kind == "changed" for kind, _, _, _ in mapped_registers)
    lines = [f"# Cones of {changed} changed and {len(mapped_registers) - changed} new registers "
             f"on the spare masters, from {arguments.cones}", "set revb_registers {"]
    for kind, name, master, data in mapped_registers:
        lines.append(f"  {{{kind} {{{name}}} {master} {tcl([str(word) for word in data])}}}")
    lines.append("}")
    lines.append("set revb_gates {")
    for index in sorted(mapped_gates):
        master, pins = mapped_gates[index]
        connections = " ".join(f"{pin} {tcl([str(word) for word in data])}" for pin, data in sorted(pins.items()))
        lines.append(f"  {{{index} {master} {{{connections}}}}}")
    lines.append("}")
    return "\n".join(lines) + "\n"


def run(work):
    mapping_started = time.monotonic()
    module, cone_outputs = map_cones(work)
    mapped_gates, references = read_mapped(module, cone_outputs) if module else ({}, {})
    mapped_registers = [(kind, name, master, references.get(data, data)) for kind, name, master, data in registers]
    mapping_time = time.monotonic() - mapping_started
    if arguments.bad_case:
        mapped_gates = spoil(mapped_registers, mapped_gates)

    # The proof reads back the text to be written, so that it covers the file itself.
    text = cones_text(mapped_registers, mapped_gates)
    mapped_registers, mapped_gates = parse_cones(text, "remapped cones")

    # Structural checks
    check_cones(mapped_registers, mapped_gates, "remapped cones")
    for index, (master, pins) in mapped_gates.items():
        if master not in masters:
            fail(f"remapped gate {index} is a {master}, not a spare master")
        for data in pins.values():
            if data[0] not in ("net", "const") and data not in leaves:
                fail(f"remapped gate {index} reads {tcl(data)}, which is no leaf of the input")
    for (kind, name, master, _), (new_kind, new_name, new_master, data) in zip(registers, mapped_registers):
        if (kind, name, master) != (new_kind, new_name, new_master):
            fail(f"register {name} changed its entry")
        if data[0] not in ("net", "const") and data not in leaves:
            fail(f"register {name} reads {tcl(data)}, which is no leaf of the input")

    proof_started = time.monotonic()
    prove(work, mapped_registers, mapped_gates)
    return text, mapped_registers, mapped_gates, mapping_time, time.monotonic() - proof_started


if arguments.work:
    arguments.work.mkdir(parents=True, exist_ok=True)
    text, mapped_registers, mapped_gates, mapping_time, proof_time = run(arguments.work.resolve())
else:
    with tempfile.TemporaryDirectory(prefix="spare_map.") as directory:
        text, mapped_registers, mapped_gates, mapping_time, proof_time = run(Path(directory))
if arguments.bad_case:
    fail("the proof passed on the bad case")
arguments.output.write_text(text)

# Summary
counts = {}
for master, _ in mapped_gates.values():
    counts[master] = counts.get(master, 0) + 1
by_master = ", ".join(f"{count} {master}"
                      for master, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])))
constant = sum(data[0] == "const" for _, _, _, data in mapped_registers)
leaf = sum(data[0] not in ("net", "const") for _, _, _, data in mapped_registers)
used = {data for _, (_, pins) in mapped_gates.items() for data in pins.values()} | \
       {data for _, _, _, data in mapped_registers}
dropped = [data for data in leaves if data not in used]
lines = [f"spare_map: {len(mapped_gates)} gates ({by_master or 'none'}) for {len(mapped_registers)} registers, "
         f"from {len(gates)} gates",
         f"spare_map: register D inputs: {len(mapped_registers) - constant - leaf} cone nets, {constant} constants, "
         f"{leaf} plain leaves",
         f"spare_map: {len(leaves) - len(dropped)} of {len(leaves)} leaves read"
         + (f", unused now: {' '.join(tcl(data) for data in dropped)}" if dropped else ""),
         f"spare_map: proved equal; mapping {mapping_time:.1f} s, proof {proof_time:.1f} s, "
         f"total {time.monotonic() - started:.1f} s"]
print("\n".join(lines))
if arguments.report:
    table = "".join(f"{master} {count}\n" for master, count in sorted(counts.items()))
    arguments.report.write_text("\n".join(lines) + "\n" + table)
