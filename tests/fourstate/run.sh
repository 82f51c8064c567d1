#!/usr/bin/env bash
# Four-state reset simulation
set -euo pipefail
cd "$(dirname "$0")/../.."

mode=${1:-good}
out=${FOURSTATE_OUT:-build/fourstate}
kit=${ASAP7_STDCELL:-/opt/orfs/flow/platforms/asap7/verilog/stdcell}
python=${PYTHON:-python3}

case "$mode" in
  good) defines=() ;;
  bad) defines=(-DFOURSTATE_BAD) out=$out/bad ;;
  *) echo "fourstate: unknown mode $mode (good or bad)"; exit 2 ;;
esac

# tools and kit models
for tool in iverilog vvp; do
  if ! command -v "$tool" >/dev/null; then
    echo "fourstate: $tool not found"
    exit 1
  fi
done
cells=("$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v")
for file in "${cells[@]}"; do
  if [ ! -f "$file" ]; then
    echo "fourstate: kit model $file not found"
    exit 1
  fi
done

# RTL as design.json lists it
mapfile -t rtl < <("$python" -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
if ((${#rtl[@]} == 0)); then
  echo "fourstate: design.json lists no RTL files"
  exit 1
fi

mkdir -p "$out"
rm -f "$out/fourstate.vvp"
echo "fourstate: compiling ${#rtl[@]} RTL files with iverilog ($mode)"
status=0
iverilog -g2012 -o "$out/fourstate.vvp" -s fourstate_tb "${defines[@]}" \
  "${cells[@]}" tests/fourstate/asap7_cells.v "${rtl[@]}" tb/macros/*.v \
  tests/fourstate/fourstate_tb.sv > "$out/compile.log" 2>&1 || status=$?

# The kit's timing checks use a form that iverilog skips with a notice.
grep -v "sorry: ifnone with an edge-sensitive path" "$out/compile.log" || true
if [ "$status" -ne 0 ] || [ ! -f "$out/fourstate.vvp" ]; then
  echo "fourstate: compile failed with status $status, see $out/compile.log"
  exit 1
fi

# Run, and judge the last line
echo "fourstate: running"
status=0
timeout 300 vvp -n "$out/fourstate.vvp" > "$out/run.log" 2>&1 || status=$?
grep -v '^VCD\|\$finish called' "$out/run.log" || true
last=$(grep -E '^FOURSTATE (PASS|FAIL)' "$out/run.log" | tail -n 1 || true)
if [ "$status" -ne 0 ]; then
  echo "fourstate: vvp exited with status $status"
  exit 1
fi

if [ "$mode" = good ]; then
  if [ "$last" = "FOURSTATE PASS" ] && ! grep -q '^FOURSTATE FAIL' "$out/run.log"; then
    exit 0
  fi
  echo "fourstate: expected FOURSTATE PASS, got '${last:-no verdict}'"
  exit 1
fi
if [[ "$last" == "FOURSTATE FAIL axil_rvalid is x "* ]]; then
  echo "fourstate: the forced x on axil_rvalid was caught, as expected"
  exit 0
fi
echo "fourstate: expected FOURSTATE FAIL on axil_rvalid, got '${last:-no verdict}'"
exit 1
