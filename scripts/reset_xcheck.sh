#!/usr/bin/env bash
# Four-state reset simulation in Icarus Verilog. Usage: reset_xcheck.sh [rtl|gate|bad]
set -euo pipefail
cd "$(dirname "$0")/.."

mode="${1:-rtl}"
case "$mode" in
  rtl|gate|bad) ;;
  *)
    echo "usage: $0 [rtl|gate|bad]" >&2
    exit 2
    ;;
esac

build="${XCHECK_BUILD:-/var/cache/ebtrack-xcheck}/$mode"
cycles="${XCHECK_CYCLES:-400}"
seconds="${XCHECK_SECONDS:-300}"
kit="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref"
netlist="${NETLIST:-build/ebtrack/synth.v}"

mkdir -p "$build"
design_json="${DESIGN_JSON:-design.json}"
read -r -a rtl_files <<< "$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")"

# Design sources
case "$mode" in
  rtl)
    design=("${rtl_files[@]}")
    ;;
  gate)
    if [ ! -f "$netlist" ]; then
      echo "XCHECK FAIL: $netlist is missing"
      exit 1
    fi
    design=("$netlist")
    ;;
  bad)
    # We drop the reset of the ring slice's waiting flag, which reaches ring_out_valid through the answer.
    rm -rf "$build/rtl"
    mkdir -p "$build/rtl"
    design=()
    for file in "${rtl_files[@]}"; do
      cp "$file" "$build/rtl/"
      design+=("$build/rtl/$(basename "$file")")
    done
    sed -i "/^ *waiting <= 1'b0;$/d" "$build/rtl/ebt_ring_slice.sv"
    if cmp -s rtl/ebt_ring_slice.sv "$build/rtl/ebt_ring_slice.sv"; then
      echo "XCHECK FAIL: the bad case did not change ebt_ring_slice.sv"
      exit 1
    fi
    diff rtl/ebt_ring_slice.sv "$build/rtl/ebt_ring_slice.sv" || true
    ;;
esac

# Kit models
# The SRAM wrappers take the behavioural core only with FUNCTIONAL defined.
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

# Compile
# The cell library's edge paths with ifnone give one "sorry" line each, which we keep out of the console.
start=$SECONDS
rm -f "$build/xcheck.vvp"
if ! iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s ebtrack_xcheck_tb -o "$build/xcheck.vvp" \
    tb/ebtrack_xcheck_tb.sv "${design[@]}" "${models[@]}" > "$build/compile.log" 2>&1; then
  grep -v "ifnone with an edge-sensitive path" "$build/compile.log" || true
  echo "XCHECK FAIL: iverilog stopped"
  exit 1
fi
grep -v "ifnone with an edge-sensitive path" "$build/compile.log" || true
echo "compiled $mode in $((SECONDS - start)) s"

# Simulate
start=$SECONDS
status=0
timeout "$seconds" vvp -n "$build/xcheck.vvp" +cycles="$cycles" > "$build/sim.log" 2>&1 || status=$?
cat "$build/sim.log"
echo "simulated $mode in $((SECONDS - start)) s"

if [ "$status" -ne 0 ]; then
  echo "XCHECK FAIL: vvp exit status $status"
  exit 1
fi
if ! grep -q "^XCHECK PASS" "$build/sim.log"; then
  echo "XCHECK FAIL: no verdict from the bench"
  exit 1
fi
