# Scan shift simulation of a gate-level netlist against the stitched chain order
import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
BENCH = SCRIPTS / "scan_flush_tb.sv"
THREADS = 4
SCAN_PORTS = 9
MACROS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
LEFT_OUT = "sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp"

# Yosys makes no model of a cell described by a state table, so the clock gate is written here.
CLOCK_GATE = """\
module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);
  input GATE;
  input SCE;
  input CLK;
  output GCLK;
  reg enable;
  always @*
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |[A-Za-z_][\w$]*) \(")
SCAN_DATA = re.compile(r"\.SCD\(([^()]*)\)")

parser = argparse.ArgumentParser()
parser.add_argument("database", type=Path)
parser.add_argument("chains", type=Path, help="chain order from the stitch stage")
parser.add_argument("--work", type=Path, default=Path("build/ebtrack/scan_flush"))
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--bad-case", choices=["reorder", "cut"],
                    help="exchange two flops of chain 0, or open one of its links, before simulating")
arguments = parser.parse_args()
started = time.monotonic()


def fail(message):
    sys.exit(f"FAIL scan_flush: {message}")


def run(command, log):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{Path(command[0]).name} stopped with code {result.returncode}, see {log}")


def bare(name):
    return name.strip().lstrip("\\").replace("\\", "")


# Inputs
for path in (arguments.database, arguments.chains, BENCH):
    if not path.is_file():
        fail(f"no file {path}")
for variable in ("FLOW_HOME", "PDK_ROOT"):
    if variable not in os.environ:
        fail(f"{variable} is not set")
platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"
sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram"
cell_liberty = platform / "lib/sg13g2_stdcell_slow_1p08V_125C.lib"
macro_liberty = [sram / f"lib/{macro}_slow_1p08V_125C.lib" for macro in MACROS]
for path in [cell_liberty, *macro_liberty]:
    if not path.is_file():
        fail(f"no file {path}")
work = arguments.work.resolve()
work.mkdir(parents=True, exist_ok=True)

# Chain order
chains = {}
listed = set()
for number, line in enumerate(arguments.chains.read_text().splitlines(), 1):
    fields = line.split()
    if not fields:
        continue
    if len(fields) != 2 or not fields[0].isdigit():
        fail(f"{arguments.chains} line {number} is not 'CHAIN INSTANCE': {line}")
    name = bare(fields[1])
    if name in listed:
        fail(f"{arguments.chains} lists {name} twice")
    listed.add(name)
    chains.setdefault(int(fields[0]), []).append(name)
if sorted(chains) != list(range(SCAN_PORTS)):
    fail(f"{arguments.chains} holds chains {sorted(chains)}, the block has {SCAN_PORTS} scan ports")

# Netlist
# Fill and diode cells carry no logic, so we leave them out of the netlist.
netlist = work / "netlist.v"
export = work / "netlist.tcl"
export.write_text(
    f"read_db {arguments.database.resolve()}\n"
    f"write_verilog -remove_cells {{{LEFT_OUT}}} {netlist}\n")
netlist.unlink(missing_ok=True)
run(["openroad", "-no_init", "-exit", "-threads", str(THREADS), str(export)], work / "netlist.log")
if not netlist.is_file():
    fail(f"openroad wrote no netlist from {arguments.database}")

lines = netlist.read_text().splitlines()
masters = {}
scan_pins = {}
current = None
for index, line in enumerate(lines):
    match = INSTANCE.match(line)
    if match:
        current = bare(match.group(2))
        masters[current] = match.group(1)
    if current is not None and ".SCD(" in line:
        scan_pins[current] = index
    if line.rstrip().endswith(");"):
        current = None

for chain, names in chains.items():
    for position, name in enumerate(names):
        if name not in masters:
            fail(f"chain {chain} position {position}: {name} is not in the netlist of {arguments.database}")
        if name not in scan_pins:
            fail(f"chain {chain} position {position}: {name} is a {masters[name]}, not a scan flop")


# Bad cases
def rewire(index, connection):
    lines[index] = SCAN_DATA.sub(lambda _: f".SCD({connection})", lines[index], count=1)


def scan_net(name):
    return SCAN_DATA.search(lines[scan_pins[name]]).group(1)


faulted = chains[0]
if arguments.bad_case == "reorder":
    # Two flops trade places when their SCD nets are exchanged and so are those of the flops after them.
    first, second = len(faulted) // 3, 2 * len(faulted) // 3
    pairs = [(faulted[first], faulted[second]), (faulted[first + 1], faulted[second + 1])]
    for one, other in pairs:
        one_net, other_net = scan_net(one), scan_net(other)
        rewire(scan_pins[one], other_net)
        rewire(scan_pins[other], one_net)
    print(f"Bad case: chain 0 positions {first} and {second} exchanged, {faulted[first]} and {faulted[second]}")
elif arguments.bad_case == "cut":
    position = len(faulted) // 2
    rewire(scan_pins[faulted[position]], "")
    print(f"Bad case: chain 0 open at the SCD pin of position {position}, {faulted[position]}")
if arguments.bad_case:
    netlist = work / f"netlist_{arguments.bad_case}.v"
    netlist.write_text("\n".join(lines) + "\n")

# Cell models
# The memories stay empty boxes, since their enables are held low in scan mode.
cells = work / "cells.v"
macros = work / "macros.v"
reads = [f"read_liberty -ignore_miss_func {cell_liberty}"] + [f"read_liberty -lib {path}" for path in macro_liberty]
writes = [f"write_verilog -noattr {cells}", f"write_verilog -noattr -blackboxes {macros}"]
run(["yosys", "-q", "-p", "; ".join(reads + writes)], work / "cells.log")
clock_gate = work / "clock_gate.v"
clock_gate.write_text(CLOCK_GATE)

# Chains for the bench
longest = max(len(names) for names in chains.values())
with open(work / "scan_chains.svh", "w") as include:
    include.write(f"localparam int CHAINS = {SCAN_PORTS};\n")
    include.write(f"localparam int LONGEST = {longest};\n")
    lengths = ", ".join(str(len(chains[chain])) for chain in range(SCAN_PORTS))
    include.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
    include.write("wire [LONGEST-1:0] state [CHAINS];\n")
    for chain in range(SCAN_PORTS):
        pins = ",\n  ".join(f"dut.\\{name} .Q" for name in reversed(chains[chain]))
        include.write(f"assign state[{chain}] = LONGEST'({{\n  {pins}}});\n")

# Pattern
generator = random.Random(arguments.seed)
stream = work / "scan_stream.mem"
stream.write_text("".join(f"{generator.getrandbits(SCAN_PORTS):0{SCAN_PORTS}b}\n" for _ in range(2 * longest)))

# Build
build = work / "obj"
run(["verilator", "--binary", "--timing", "--top-module", "scan_flush_tb", "-Wno-fatal", "-Wno-lint",
     "-Wno-style", "--timescale", "1ns/1ps", "--build-jobs", str(THREADS), "--verilate-jobs", str(THREADS),
     "--threads", "1", "--Mdir", str(build), "-o", "scan_flush", f"+incdir+{work}",
     str(cells), str(macros), str(clock_gate), str(netlist), str(BENCH)], work / "verilator.log")
built = time.monotonic()

# Shift
simulation = work / "simulation.log"
run([str(build / "scan_flush"), f"+stream={stream}"], simulation)
report = simulation.read_text().splitlines()
if not any(line.startswith("scan_flush_tb: done") for line in report):
    fail(f"the simulation did not finish, see {simulation}")

# Verdicts
failures = 0
for chain in range(SCAN_PORTS):
    names = chains[chain]
    length = len(names)
    problems = []
    checked = None
    for line in report:
        fields = line.split()
        if len(fields) < 3 or fields[0] != "chain" or int(fields[1]) != chain:
            continue
        if fields[2] == "order":
            shift, position, held = int(fields[3]), int(fields[4]), int(fields[5])
            problems.append(f"position {position} {names[position]} holds {held} after {shift} shifts, "
                            f"expected {1 - held}")
        elif fields[2] == "out":
            shift, seen = int(fields[3]), int(fields[4])
            problems.append(f"scan_out[{chain}] is {seen} after {shift} shifts, expected {1 - seen}")
        elif fields[2] == "checked":
            checked = int(fields[3]), int(fields[4])
    if checked is None or min(checked) == 0:
        problems.append("not checked")
    verdict = "FAIL" if problems else "PASS"
    failures += verdict == "FAIL"
    clock = "ring_clk" if chain == SCAN_PORTS - 1 else "clk"
    detail = "; ".join(problems) if problems else \
        f"order held over {checked[0]} shifts, scan_out {length} shifts behind scan_in"
    print(f"{verdict} scan_shift             chain {chain}, {length} flops on {clock}, {detail}")

print(f"scan_flush: build {built - started:.0f} s, total {time.monotonic() - started:.0f} s")
if failures:
    fail(f"{failures} of {SCAN_PORTS} chains failed on {netlist}")
print(f"scan_flush: passed on {arguments.database}")
