#!/usr/bin/env bash
# Core unit tests

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=$ROOT/build/unit_core
cd "$ROOT"
mkdir -p "$BUILD"

failures=0

fail() {
  echo "FAIL: $*"
  failures=$((failures + 1))
}

# name, slots, threshold, sweep cap, seed
CONFIGS="
cap6 40 0 6 1
tau2000 80 2000 6 7
tau300 80 300 6 8
tau8000 80 8000 3 9
cap0 80 0 0 10
cap7 80 65535 7 11
tau100 80 100 2 12
"

echo "== cases from the model"
echo "$CONFIGS" | while read -r name slots threshold cap seed; do
  [ -n "$name" ] || continue
  python3 tests/unit/core_cases.py "$BUILD/cases/$name" --count "$slots" --threshold "$threshold" \
    --cap "$cap" --seed "$seed" --dropped 0.15 || exit 1
done || exit 1
python3 tests/unit/core_cases.py "$BUILD/cases/sustained" --count 1000 --dropped 0 --seed 2 || exit 1
python3 tests/unit/core_cases.py "$BUILD/cases/change" --count 80 --threshold 0 --cap 6 --change-at 40 \
  --threshold2 3000 --cap2 3 --seed 13 --dropped 0.1 || exit 1

build() {
  local lanes=$1
  echo "== build LANES=$lanes"
  verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-WIDTH -Wno-UNUSED \
    --top-module core_tb -GLANES="$lanes" -Mdir "$BUILD/core_lanes$lanes" -o core_tb \
    -y rtl -y tb/macros tests/unit/core_tb.sv > "$BUILD/core_lanes$lanes.build.log" 2>&1 \
    || { fail "build LANES=$lanes (see $BUILD/core_lanes$lanes.build.log)"; return 1; }
}

# a run passes when it ends in CORE PASS and nothing reported an error
run() {
  local lanes=$1 log=$2
  shift 2
  "$BUILD/core_lanes$lanes/core_tb" "$@" > "$log" 2>&1
  tail -n 5 "$log" | grep -q "^CORE PASS" && ! grep -q "%Error\|CORE FAIL" "$log"
}

for lanes in 2 1; do
  build "$lanes" || continue
  echo "$CONFIGS" | while read -r name slots threshold cap seed; do
    [ -n "$name" ] || continue
    log=$BUILD/core_lanes$lanes.$name.log
    if run "$lanes" "$log" +cases="$BUILD/cases/$name" +count="$slots" +threshold="$threshold" \
        +cap="$cap" +gap=25 +retire=60; then
      echo "  LANES=$lanes $name: $(grep '^core: [0-9]* slots' "$log")"
    else
      grep -E "FAIL|Error" "$log" | head -10
      echo "FAIL: LANES=$lanes $name"
      exit 1
    fi
  done || failures=$((failures + 1))
  log=$BUILD/core_lanes$lanes.change.log
  if run "$lanes" "$log" +cases="$BUILD/cases/change" +count=80 +threshold=0 +cap=6 +change_at=40 \
      +threshold2=3000 +cap2=3; then
    echo "  LANES=$lanes configuration change: $(grep '^core: [0-9]* slots' "$log")"
  else
    grep -E "FAIL|Error" "$log" | head -10
    fail "LANES=$lanes configuration change"
  fi
  for reset_at in 1500 2901 4100; do
    log=$BUILD/core_lanes$lanes.reset$reset_at.log
    if run "$lanes" "$log" +cases="$BUILD/cases/tau2000" +count=80 +threshold=2000 +cap=6 +gap=120 \
        +retire=60 +reset_at="$reset_at"; then
      echo "  LANES=$lanes reset at $reset_at: $(grep '^core: [0-9]* slots' "$log")"
    else
      grep -E "FAIL|Error" "$log" | head -10
      fail "LANES=$lanes reset at $reset_at"
    fi
  done
done

# sustained run at the cap, ten contexts kept busy
echo "== sustained run, LANES=2, threshold 0"
log=$BUILD/core_lanes2.sustained.log
if run 2 "$log" +cases="$BUILD/cases/sustained" +count=1000 +measure=100 +measure_to=980 +cycles_limit=117; then
  grep "^core:" "$log"
else
  grep -E "^core:|FAIL|Error" "$log" | head -10
  fail "sustained run"
fi

# Every check must be seen to fail: five corrupted expectations, a stalled
# retirement, four faults forced into the design and a tight throughput
# limit.
echo "== corrupted expectations and forced faults"
for inject in 1 2 3 4 5 6 7 8 9; do
  log=$BUILD/core_lanes2.inject$inject.log
  if run 2 "$log" +cases="$BUILD/cases/tau2000" +count=80 +threshold=2000 +cap=6 +gap=25 +retire=60 +inject="$inject"; then
    fail "run passed with fault $inject"
  else
    echo "  fault $inject: fails as it must: $(grep -m 1 -E "FAIL|Error" "$log" | sed 's/^ *//')"
  fi
done
log=$BUILD/core_lanes2.nochange.log
if run 2 "$log" +cases="$BUILD/cases/change" +count=80 +threshold=0 +cap=6; then
  fail "run passed without the configuration change that the model applies"
else
  echo "  configuration change left out: fails as it must: $(grep -m 1 "FAIL" "$log" | sed 's/^ *//')"
fi
log=$BUILD/core_lanes2.slow.log
if run 2 "$log" +cases="$BUILD/cases/sustained" +count=300 +measure=50 +measure_to=280 +cycles_limit=110; then
  fail "sustained run passed a limit of 110 cycles"
else
  echo "  throughput limit of 110: fails as it must: $(grep -m 1 "limit" "$log")"
fi
log=$BUILD/core_lanes2.inject10.log
if run 2 "$log" +cases="$BUILD/cases/sustained" +count=300 +measure=50 +measure_to=280 +cycles_limit=117 +inject=10; then
  fail "sustained run passed with the pass issue held off"
else
  echo "  fault 10: fails as it must: $(grep -m 1 "FAIL" "$log" | sed 's/^ *//')"
fi

if [ "$failures" -eq 0 ]; then
  echo "CORE UNIT TESTS PASS"
else
  echo "CORE UNIT TESTS FAIL ($failures)"
  exit 1
fi
