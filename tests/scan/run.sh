#!/usr/bin/env bash
# Scan shift simulation

set -u

if [ $# -lt 3 ]; then
  echo "usage: tests/scan/run.sh NETLIST CHAIN_LIST BUILD_DIR [PLUSARG...]"
  exit 2
fi
netlist=$(realpath -m "$1")
chain_list=$(realpath -m "$2")
build=$(realpath -m "$3")
shift 3
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
MODELS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cd "$ROOT"

fail() {
  echo "SCAN FAIL $*"
  exit 1
}

# Check the tools and inputs
for tool in iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for file in "$netlist" "$chain_list"; do
  [ -s "$file" ] || fail "no $file"
done
models=("$MODELS"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v)
for file in "${models[@]}"; do
  [ -s "$file" ] || fail "no cell models $file"
done
mkdir -p "$build"
rm -f "$build/shift.log"

# name the cell models
# The kit models the RVT cells only (suffix _R). The L and SL cells of the
# netlist have the same functions, so the simulation copy names the R cell
# in their place. The copy stays in the build folder.
echo "== netlist $netlist"
sed -E 's/^( +[A-Za-z0-9]+_ASAP7_75t)_(L|SL) /\1_R /' "$netlist" > "$build/netlist.v"
if grep -qE '^ +[A-Za-z0-9]+_ASAP7_75t_(L|SL) ' "$build/netlist.v"; then
  fail "cells of $netlist were left without a model name"
fi
echo "  $(grep -cE '^ +[A-Za-z0-9]+_ASAP7_75t_R ' "$build/netlist.v") standard cells"

# Build the bench
echo "== build with $(iverilog -V 2>&1 | head -n 1)"
start=$(date +%s)
iverilog -g2012 -o "$build/scan_shift.vvp" -s scan_shift_tb \
  tests/scan/scan_shift_tb.sv "$build/netlist.v" tb/macros/*.v "${models[@]}" \
  > "$build/build.log" 2>&1 || { tail -n 20 "$build/build.log"; fail "build (see $build/build.log)"; }
echo "  built in $(($(date +%s) - start)) s"

# Shift the chains
echo "== shift with $chain_list"
start=$(date +%s)
timeout 3600 vvp -n "$build/scan_shift.vvp" +chains="$chain_list" "$@" | tee "$build/shift.log"
status=${PIPESTATUS[0]}
echo "  ran in $(($(date +%s) - start)) s"
[ "$status" -eq 0 ] || fail "the simulator stopped with status $status"
last=$(grep -v '^\$finish\|finish called' "$build/shift.log" | tail -n 1)
case $last in
  "SCAN PASS")
    echo "$last"
    exit 0
    ;;
  "SCAN FAIL"*)
    echo "$last"
    exit 1
    ;;
  *)
    fail "the simulation ended without a verdict"
    ;;
esac
