# Proof that two synthesized netlists differ only at the inputs of the listed registers
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

FLOPS = re.compile(r"^\s*(sg13g2_\w*df\w*)\s+(\\\S+|\S+)\s*\(", re.M)
MACROS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
FLOP_MASTERS = "sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbp_1"

parser = argparse.ArgumentParser()
parser.add_argument("base", type=Path)
parser.add_argument("revised", type=Path)
parser.add_argument("--allow", nargs="*", default=[], help="registers whose D input may differ, * as wildcard")
parser.add_argument("--work", type=Path, required=True)
parser.add_argument("--report", type=Path, required=True)
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"FAIL netlist_diff: {message}")


def matches(name, pattern):
    # Only * is a wildcard, since register names carry brackets.
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def registers(path):
    return {name.lstrip("\\").strip(): master for master, name in FLOPS.findall(path.read_text())}


for path in (arguments.base, arguments.revised):
    if not path.is_file():
        fail(f"no file {path}")
platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram"
cell_liberty = platform / "lib/sg13g2_stdcell_slow_1p08V_125C.lib"
macro_liberty = [sram / f"lib/{macro}_slow_1p08V_125C.lib" for macro in MACROS]
work = arguments.work
work.mkdir(parents=True, exist_ok=True)

# Registers
base = registers(arguments.base)
revised = registers(arguments.revised)
added = sorted(set(revised) - set(base))
removed = sorted(set(base) - set(revised))
allowed = sorted(name for name in set(base) & set(revised)
                 if any(matches(name, pattern) for pattern in arguments.allow))
unmatched = [pattern for pattern in arguments.allow if not any(matches(name, pattern) for name in base)]
if unmatched:
    fail(f"no register of {arguments.base} matches {' '.join(unmatched)}")

# Miters
# Registers, SRAMs and clock gates are cut out, so that each netlist is one combinational block whose inputs
# are the ports and the cells' outputs, and whose outputs are the ports and the cells' inputs. The first miter
# leaves out only what one netlist lacks, and the second also the D inputs of the allowed registers.
script = [f"read_liberty -ignore_miss_func {cell_liberty}"]
script += [f"read_liberty -lib {path}" for path in macro_liberty]
script += [f"read_verilog -lib {work / 'clock_gate.v'}",
           f"blackbox {FLOP_MASTERS}",
           f"read_verilog {arguments.base}", "rename ebtrack base",
           f"read_verilog {arguments.revised}", "rename ebtrack revised",
           "hierarchy -check"]
(work / "clock_gate.v").write_text(
    "module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);\nendmodule\n")
for module in ("base", "revised"):
    script.append(f"expose -evert {module}/t:sg13g2_*df* {module}/t:RM_* {module}/t:sg13g2_slgcp_1")
script += ["flatten -noscopeinfo base revised", "opt_clean base revised"]


def quoted(name):
    return name.replace("\\", "\\\\")


script.append("design -save prepared")
for name in added:
    script.append(f"add -input {quoted(name)}.Q 1 base")
    script += [f"delete -port revised/w:{quoted(name)}.{pin}" for pin in ("D", "CLK", "RESET_B")]
for name in removed:
    script.append(f"add -input {quoted(name)}.Q 1 revised")
    script += [f"delete -port base/w:{quoted(name)}.{pin}" for pin in ("D", "CLK", "RESET_B")]
edits = script[script.index("design -save prepared") + 1:]


def write_miter(miter):
    return [f"miter -equiv -flatten base revised {miter}", f"hierarchy -top {miter}", "techmap", "aigmap",
            "opt_clean", f"write_aiger -zinit {work / miter}.aig", "design -load prepared"]


script += write_miter("changed")
script += edits
for name in allowed:
    script += [f"delete -port base/w:{quoted(name)}.D", f"delete -port revised/w:{quoted(name)}.D"]
script += write_miter("outside")

# One miter for each allowed register, with only its input compared, shows that the change reaches it.
for index, name in enumerate(allowed):
    script += edits
    for other in allowed:
        if other != name:
            script += [f"delete -port base/w:{quoted(other)}.D", f"delete -port revised/w:{quoted(other)}.D"]
    script += write_miter(f"reaches{index}")
(work / "miters.ys").write_text("\n".join(script) + "\n")
for miter in ["changed", "outside"] + [f"reaches{index}" for index in range(len(allowed))]:
    (work / f"{miter}.aig").unlink(missing_ok=True)
result = subprocess.run(["yosys", "-q", "-l", str(work / "miters.log"), str(work / "miters.ys")],
                        stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
if result.returncode != 0:
    tail = (work / "miters.log").read_text(errors="replace").splitlines()[-10:]
    print("\n".join(tail))
    fail(f"yosys stopped with code {result.returncode}, see {work / 'miters.log'}")


def check(miter):
    command = f"read_aiger {work / miter}.aig; print_stats; &get -n; &cec -m"
    output = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True).stdout
    (work / f"{miter}_cec.log").write_text(output)
    stats = re.search(r"i/o\s*=\s*(\d+)/\s*(\d+).*?and\s*=\s*(\d+)", output)
    if "Networks are equivalent" in output:
        return "equivalent", stats
    if "Networks are NOT EQUIVALENT" in output:
        return "different", stats
    fail(f"ABC gave no verdict on the {miter} miter, see {work / miter}_cec.log")


changed, _ = check("changed")
outside, stats = check("outside")
lines = [f"base {arguments.base}: {len(base)} registers",
         f"revised {arguments.revised}: {len(revised)} registers"]
lines += [f"new {name}" for name in added]
lines += [f"removed {name}" for name in removed]
lines += [f"allowed {name}" for name in allowed]
verdicts = [
    ("PASS" if outside == "equivalent" else "FAIL",
     f"outside: every port and register input outside the allowed registers is {outside} "
     f"({stats.group(3)} AND nodes in the miter)"),
    ("PASS" if changed == "different" else "FAIL",
     f"change: with the allowed registers' inputs compared too, the netlists are {changed}")]
for index, name in enumerate(allowed):
    reaches, _ = check(f"reaches{index}")
    verdicts.append(("PASS" if reaches == "different" else "FAIL",
                     f"reaches {name}: its input is {reaches} in the two netlists"))
lines += [f"{verdict} {text}" for verdict, text in verdicts]
arguments.report.write_text("\n".join(lines) + "\n")
print("\n".join(lines))
if any(verdict == "FAIL" for verdict, _ in verdicts):
    fail("the netlists differ outside the allowed registers, or an allowed register is unchanged")
print("netlist_diff: passed")
