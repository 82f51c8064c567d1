#!/usr/bin/env bash
# Pair-engine and angle-unit unit tests

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=$ROOT/build/unit_engine
cd "$ROOT"
mkdir -p "$BUILD"

ENGINE_RTL="rtl/pair_engine.v rtl/reduction.v rtl/rotator_angles.v rtl/rotator_element.v
  rtl/phase_first_stage.v rtl/real_first_stage.v rtl/cordic_rotate_stage.v rtl/cordic_iteration_pair.v
  rtl/kc_multiplier.v rtl/gain_correction.v rtl/carry_save_tree.v rtl/carry_save_adder.v"
ANGLE_RTL="rtl/angle_unit.v rtl/convergence_test.v rtl/cordic_vector_stage.v
  rtl/angle_vector_first_stage.v rtl/kc_multiplier.v rtl/carry_save_tree.v rtl/carry_save_adder.v"
ENGINE_TESTS="1 2 3 4 5 6 7 9 11 12 13 14"
ANGLE_TESTS="21 22 23 24 25 26 27 28"
ENGINE_ASSERTIONS="theta:theta_below_-16384 spacing:passes_end_less_than"
ANGLE_ASSERTIONS="collision:engine_0_request_while range:x_overflows magnitude:exceeds_max(a,_b)"

failures=0

fail() {
  echo "FAIL: $*"
  failures=$((failures + 1))
}

echo "== vectors from the model"
python3 tests/unit/engine_vectors.py --out "$BUILD" || exit 1

build() {
  local name=$1 top=$2 bench=$3 lanes=$4
  shift 4
  echo "== build $name"
  local parameter=""
  if [ -n "$lanes" ]; then
    parameter="-GLANES=$lanes"
  fi
  # shellcheck disable=SC2086
  verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-WIDTH -Wno-UNUSED \
    --top-module "$top" $parameter -Mdir "$BUILD/$name" -o "$name" \
    "$bench" "$@" > "$BUILD/$name.build.log" 2>&1 || { fail "build $name (see $BUILD/$name.build.log)"; return 1; }
}

# a run passes when its last BENCH line is BENCH PASS and nothing reported an error
run() {
  local name=$1 log=$2
  shift 2
  "$BUILD/$name/$name" "$@" > "$log" 2>&1
  grep "^BENCH" "$log" | tail -n 1 | grep -q "^BENCH PASS" && ! grep -q "%Error\|BENCH FAIL" "$log"
}

check_bench() {
  local name=$1 tests=$2 violations=$3
  shift 3
  echo "== run $name"
  if run "$name" "$BUILD/$name.log" "$@"; then
    grep -E "checks|unit vector|theta seen|BENCH" "$BUILD/$name.log"
  else
    grep -E "checks|mismatch|Error|BENCH" "$BUILD/$name.log" | head -40
    fail "$name"
  fi
  # each test must fail once its expected values are corrupted
  echo "== corrupted expectations, $name"
  for test in $tests; do
    if run "$name" "$BUILD/$name.inject$test.log" "$@" +inject="$test"; then
      fail "$name passed with test $test corrupted"
    else
      echo "  test $test corrupted: fails as it must ($(grep -c mismatch "$BUILD/$name.inject$test.log") mismatches shown)"
    fi
  done
  # each assertion must fire once its rule is broken
  echo "== assertions, $name"
  for violation in $violations; do
    local rule=${violation%%:*} message=${violation#*:}
    message=${message//_/ }
    run "$name" "$BUILD/$name.violate_$rule.log" "$@" +violate="$rule"
    if grep -q "$message" "$BUILD/$name.violate_$rule.log"; then
      echo "  $rule broken: the assertion fires ($message)"
    else
      fail "$name: breaking $rule did not fire its assertion"
    fi
  done
}

for lanes in 2 1; do
  name=pair_engine_lanes$lanes
  # shellcheck disable=SC2086
  if build "$name" pair_engine_tb tests/unit/pair_engine_tb.sv "$lanes" $ENGINE_RTL; then
    check_bench "$name" "$ENGINE_TESTS" "$ENGINE_ASSERTIONS" +rotate="$BUILD/rotate_lanes$lanes.hex" +reduce="$BUILD/reduce_lanes$lanes.hex"
  fi
done

# shellcheck disable=SC2086
if build angle_unit angle_unit_tb tests/unit/angle_unit_tb.sv "" $ANGLE_RTL; then
  check_bench angle_unit "$ANGLE_TESTS" "$ANGLE_ASSERTIONS" +vectors="$BUILD/angle.hex"
fi

# Generic cell counts, no kit. read_slang is used because Yosys's own
# Verilog reader rejects immediate assertions with an else branch.
synth_count() {
  local name=$1 top=$2 parameter=$3
  shift 3
  echo "== yosys, $name"
  # shellcheck disable=SC2086
  TMPDIR=/tmp yosys -q -l "$BUILD/synth_$name.log" -p "read_slang --ignore-assertions --top $top $parameter $*;
    synth -top $top -flatten; tee -q -o $BUILD/stat_$name.txt stat" > /dev/null 2>&1 || { fail "yosys $name"; return; }
  awk '/ cells$/ {print "  cells: " $1} /\$_(S?DFF|DFFE|SDFFE|SDFFCE)/ {flops += $1} END {print "  flops: " flops}' "$BUILD/stat_$name.txt"
}

# cell counts only when asked, since they take minutes
if [ "${1:-}" = "synth" ]; then
  # shellcheck disable=SC2086
  synth_count pair_engine_lanes2 pair_engine "-G LANES=2" $ENGINE_RTL
  # shellcheck disable=SC2086
  synth_count pair_engine_lanes1 pair_engine "-G LANES=1" $ENGINE_RTL
  # shellcheck disable=SC2086
  synth_count angle_unit angle_unit "" $ANGLE_RTL
fi

if [ "$failures" -eq 0 ]; then
  echo "ENGINE UNIT TESTS PASS"
else
  echo "ENGINE UNIT TESTS FAIL ($failures)"
  exit 1
fi
