#!/bin/sh
# Step-loop measurement on the RTL

set -e

# limit in cycles, the specification's 66 unless given
limit=${1:-66}
root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/step_loop
threads=${THREADS:-4}

mkdir -p "$build"
cd "$root"

# build the harness around the full partition
echo "step loop: building the harness"
verilator --binary --timing -j "$threads" --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module step_loop_tb -Mdir "$build/obj" -o step_loop_tb \
  tests/step_loop/step_loop_tb.sv rtl/*.v tb/macros/*.v > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  echo "step loop: build failed"
  exit 1
}

# simulate
echo "step loop: simulating"
"$build/obj/step_loop_tb" > "$build/run.log" 2>&1 || true
grep -v '^- ' "$build/run.log"

# judge the longest loop against the limit
if grep -q -i -e 'error' -e 'FAIL' "$build/run.log"; then
  echo "step loop: the simulation reported an error"
  exit 1
fi
cycles=$(sed -n 's/^step loop \([0-9][0-9]*\) cycles$/\1/p' "$build/run.log")
if [ -z "$cycles" ]; then
  echo "step loop: no measurement in the log"
  exit 1
fi
if [ "$cycles" -gt "$limit" ]; then
  echo "step loop: $cycles cycles is above the limit of $limit"
  exit 1
fi
echo "step loop: $cycles cycles is within the limit of $limit"
