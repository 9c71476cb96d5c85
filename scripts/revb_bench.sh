#!/usr/bin/env bash
# Top-level bench in Verilator on a given RTL folder, every run of a sign-off configuration's design. Usage:
#   revb_bench.sh RTL_DIR CONFIG WORK_DIR
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 3 ]; then
  echo "usage: $0 RTL_DIR CONFIG WORK_DIR" >&2
  exit 2
fi
rtl_dir="$1"
config="$2"
work="$3"
export PDK_ROOT="${PDK_ROOT:-/opt/pdk}"

for path in "$rtl_dir" "$config"; do
  if [ ! -e "$path" ]; then
    echo "BENCH FAIL: $path is missing"
    exit 1
  fi
done
mkdir -p "$work"

# Sources
# The design file names the RTL by path, so only the file names are taken from it and looked up in RTL_DIR.
# An SRAM takes the model that the configuration gives it, else the kit's.
design_json=$(python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["design"])' "$config")
read -r -a models <<< "$(python3 -c '
import os, sys, tomllib
sram = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
files = []
for macro in tomllib.load(open(sys.argv[1], "rb")).get("macro", []):
    if "model" in macro:
        files += [os.path.expandvars(name) for name in macro["model"]]
    else:
        name = macro["name"]
        kind = "2P_core_behavioral_bm_bist_ideal" if "_2P_" in name else "1P_core_behavioral_bm_bist"
        files += [f"{sram}/{name}.v", f"{sram}/RM_IHPSG13_{kind}.v"]
print(" ".join(files))
' "$config")"
read -r -a rtl_files <<< "$(python3 -c '
import json, os, sys
design = json.load(open(sys.argv[1]))
print(" ".join(os.path.join(sys.argv[2], os.path.basename(name)) for name in design["files"]))
' "$design_json" "$rtl_dir")"
read -r -a bench_files <<< "$(python3 -c '
import json, sys
print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design_json")"
mapfile -t runs < <(python3 -c '
import json, sys
print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design_json")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design_json")

# Clock gate model
# The kit's model of the gate is built from a UDP latch, so the bench gets a plain one.
cat > "$work/clock_gate.sv" <<'EOF'
module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enable;
  always_latch
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
EOF

# Build
for path in "${models[@]}"; do
  if [ ! -f "$path" ]; then
    echo "BENCH FAIL: model $path is missing"
    exit 1
  fi
done
if ! verilator --binary --timing --top-module ebtrack_tb --timescale 1ns/1ps -DFUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
    --build-jobs 4 --Mdir "$work/obj" -o bench \
    "$work/clock_gate.sv" "${models[@]}" "${rtl_files[@]}" "${bench_files[@]}" > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "BENCH FAIL: verilator stopped, see $work/build.log"
  exit 1
fi

# Runs
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log="$work/run.$name.log"
  read -r -a arguments <<< "$plusargs"
  status=0
  timeout 300 "$work/obj/bench" "${arguments[@]}" "+period_ns=$period" > "$log" 2>&1 || status=$?
  # Verilator's own report follows the bench's last line, each of its lines opening with a dash.
  last=$(grep -v '^- ' "$log" | tail -n 1 || true)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|%Error|Assertion failed" "$log"; then
    echo "PASS $name"
  else
    echo "FAIL $name (exit $status): $(grep -m 1 -E 'ns: |BENCH FAIL|Error|Assertion' "$log" || echo "$last")"
    failed=$((failed + 1))
  fi
done
echo "$((${#runs[@]} - failed)) of ${#runs[@]} runs passed on $rtl_dir"
[ "$failed" -eq 0 ]
