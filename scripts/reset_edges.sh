#!/usr/bin/env bash
# Reset edge check of the ring slice and the register block in Icarus Verilog. Usage: reset_edges.sh [rtl|bad|dir RTL_DIR]
set -euo pipefail
cd "$(dirname "$0")/.."

mode="${1:-rtl}"
case "$mode" in
  rtl|bad) ;;
  dir)
    if [ $# -ne 2 ] || [ ! -d "$2" ]; then
      echo "usage: $0 dir RTL_DIR" >&2
      exit 2
    fi
    rtl_dir="$2"
    ;;
  *)
    echo "usage: $0 [rtl|bad|dir RTL_DIR]" >&2
    exit 2
    ;;
esac

build="${RESET_EDGES_BUILD:-/tmp/ebtrack-reset-edges}/$mode"
resets="${RESET_EDGES_RESETS:-300}"
seed="${RESET_EDGES_SEED:-1}"
seconds="${RESET_EDGES_SECONDS:-120}"
kit="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref"

mkdir -p "$build"
read -r -a rtl_files <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"

# Design sources
# A folder, such as an older revision taken out of git, is read by the file names of design.json.
case "$mode" in
  rtl)
    design=("${rtl_files[@]}")
    ;;
  bad)
    # The bad case builds every reset synchronizer in its asynchronous form.
    rm -rf "$build/rtl"
    mkdir -p "$build/rtl"
    design=()
    for file in "${rtl_files[@]}"; do
      cp "$file" "$build/rtl/"
      design+=("$build/rtl/$(basename "$file")")
    done
    sed -i "s/ASSERT_AT_EDGE (1'b1)/ASSERT_AT_EDGE (1'b0)/" "$build"/rtl/*.sv
    if ! grep -q "ASSERT_AT_EDGE (1'b0)" "$build"/rtl/*.sv; then
      echo "RESET EDGES FAIL: the bad case changed no file"
      exit 1
    fi
    diff -r rtl "$build/rtl" || true
    ;;
  dir)
    design=()
    for file in "${rtl_files[@]}"; do
      design+=("$rtl_dir/$(basename "$file")")
    done
    ;;
esac
ring_file=$(printf '%s\n' "${design[@]}" | grep '/ebt_ring_slice.sv$')
regs_file=$(printf '%s\n' "${design[@]}" | grep '/ebt_regs.sv$')

# Watched nets
echo "Checked, each change must fall in the time step of a rising edge of its clock:"
echo "  dut.u_ring.handshake_rst_n   ring_clk  crossing reset, read by take_packet and abort"
echo "  dut.u_ring.ring_rst_n        ring_clk  ring side reset of the slice's flops"
echo "  dut.u_ring.u_ack_sync.rst_n  ring_clk  reset of the acknowledge synchronizer"
echo "  dut.u_regs.handshake_rst_n   clk       crossing reset, read by access"
echo "  dut.u_regs.u_req_sync.rst_n  clk       reset of the request synchronizer, tied high in the current RTL"
echo "Left out:"
echo "  dut.u_ring.ring_rst_async_n  clears only ring_out_valid, which is allowed to drop as soon as ring_rst_n falls"
echo "  dut.u_regs.rst_n             the core reset, asserted at once by design. It clears CTRL, SCRATCH and SOS_ERRORS,"
echo "                               the registers that a ring write reaches, so a write that it cuts ends in the reset value."
echo "  handshake_rst_in_n           the pins ANDed at the input of each u_handshake_reset. It changes whenever a pin"
echo "                               does, and only the synchronizer's output, checked above, reaches the logic."

# Reset nets in the RTL
# Every asynchronous reset and every synchronizer reset in the two modules must be one of the nets above,
# so that a reset added later cannot escape the bench. The asynchronous ring reset may clear ring_out_valid only.
if ! python3 - "$ring_file" "$regs_file" <<'EOF'
import re
import sys

known = {
    "ebt_ring_slice": {"handshake_rst_n", "ring_rst_n", "ring_rst_async_n", "handshake_rst_in_n"},
    "ebt_regs": {"handshake_rst_n", "rst_n", "handshake_rst_in_n", "1'b1"},
}
failed = False
for path, module in zip(sys.argv[1:], known):
    text = open(path).read()
    names = set(re.findall(r"negedge\s+(\w+)", text))
    names |= set(re.findall(r"\.rst_(?:in_)?n\s*\(\s*([\w']+)\s*\)", text))
    for name in sorted(names - known[module]):
        print(f"{module}: reset net {name} is not watched")
        failed = True
    print(f"{module}: reset nets {', '.join(sorted(names))}")
    for block in re.finditer(r"always_ff\s*@\([^)]*negedge\s+ring_rst_async_n\s*\)", text):
        depth = 0
        targets = set()
        for token in re.finditer(r"\bbegin\b|\bend\b|(\w+)\s*<=", text[block.end():]):
            if token.group(0) == "begin":
                depth += 1
            elif token.group(0) == "end":
                depth -= 1
                if depth == 0:
                    break
            else:
                targets.add(token.group(1))
        if targets != {"ring_out_valid"}:
            print(f"{module}: ring_rst_async_n clears {', '.join(sorted(targets))}")
            failed = True
sys.exit(1 if failed else 0)
EOF
then
  echo "RESET EDGES FAIL: a reset net of the ring slice or the register block is not covered"
  exit 1
fi

# Kit models
# The SRAM wrappers take the behavioural core only with FUNCTIONAL defined, and the clock gate is the kit's cell.
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

# Compile
start=$SECONDS
rm -f "$build/reset_edges.vvp"
if ! iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s ebtrack_reset_edge_tb -o "$build/reset_edges.vvp" \
    tb/ebtrack_reset_edge_tb.sv "${design[@]}" "${models[@]}" > "$build/compile.log" 2>&1; then
  grep -v "ifnone with an edge-sensitive path\|constant selects in always_" "$build/compile.log" || true
  echo "RESET EDGES FAIL: iverilog stopped"
  exit 1
fi
echo "compiled $mode in $((SECONDS - start)) s"

# Simulate
start=$SECONDS
status=0
timeout "$seconds" vvp -n "$build/reset_edges.vvp" +resets="$resets" +seed="$seed" > "$build/sim.log" 2>&1 || status=$?
grep -v "^RESET EDGES \|\$finish called" "$build/sim.log" || true
echo "simulated $mode in $((SECONDS - start)) s"

verdict=$(grep "^RESET EDGES " "$build/sim.log" || true)
if [ "$status" -ne 0 ] && [ -z "$verdict" ]; then
  echo "RESET EDGES FAIL: vvp exit status $status without a verdict"
  exit 1
fi
if [ -z "$verdict" ]; then
  echo "RESET EDGES FAIL: no verdict from the bench"
  exit 1
fi
echo "$verdict"
if [ "$status" -ne 0 ] || [[ "$verdict" != "RESET EDGES PASS"* ]]; then
  exit 1
fi
