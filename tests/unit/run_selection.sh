#!/usr/bin/env bash
# Selection unit tests

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=$ROOT/build/unit_selection
cd "$ROOT"
mkdir -p "$BUILD"

failures=0
passes=0

fail() {
  echo "FAIL: $*"
  failures=$((failures + 1))
}

echo "== cases from the model"
python3 tests/unit/selection_cases.py "$BUILD/cases" || exit 1

echo "== build"
taskset -c 0,1 verilator --binary --timing -j 2 --assert -Wno-fatal -Wno-WIDTH -Wno-UNUSED \
  --top-module selection_tb -Mdir "$BUILD/obj" -o selection_tb \
  -y rtl -y tb/macros tests/unit/selection_tb.sv > "$BUILD/build.log" 2>&1 \
  || { echo "FAIL: build (see $BUILD/build.log)"; exit 1; }

# A run passes when it ends in SELECTION PASS and no assertion fired.
run() {
  local log=$1
  shift
  taskset -c 0 "$BUILD/obj/selection_tb" "$@" > "$log" 2>&1
  grep -q "^SELECTION PASS" "$log" && ! grep -q "%Error\|FAIL" "$log"
}

# name, case, plusargs
RUNS="
random_slow      random       +seed=1 +gap=150 +fin_rate=3 +ready=1
random_fast      random       +seed=2 +gap=0 +fin_rate=100 +ready=1
random_held      random       +seed=3 +gap=2 +fin_rate=40 +ready=2 +hold=3000
empty_flags      empty_flags  +seed=4 +gap=3 +fin_rate=50 +ready=0
closed_drop      closed_drop  +seed=5 +gap=0 +fin_rate=50 +ready=1
restart          restart      +seed=6 +gap=1 +fin_rate=30 +ready=0
full_scale       full_scale   +seed=7 +gap=0 +fin_rate=100 +ready=0
saturation       saturation   +seed=12 +gap=1 +fin_rate=60 +ready=1
sri_held         sri          +seed=8 +gap=0 +fin_rate=20 +ready=2 +hold=200
burst            burst        +seed=9 +gap=0 +fin_rate=100 +ready=0
reset            reset        +seed=10 +gap=2 +fin_rate=40 +ready=1 +reset_after=5
"

echo "== runs"
while read -r name case_name args; do
  [ -n "$name" ] || continue
  log=$BUILD/$name.log
  # shellcheck disable=SC2086
  if run "$log" +cases="$BUILD/cases/$case_name" $args; then
    echo "  $name: $(grep 'matched' "$log" | sed 's/^selection_tb: //' | paste -sd ';' | sed 's/;/, /')"
    grep "retirement interval\|held low\|reset \|report 0 " "$log" | sed 's/^selection_tb: /    /'
    passes=$((passes + 1))
  else
    grep -E "FAIL|Error" "$log" | head -5
    fail "$name"
  fi
done <<< "$RUNS"

# Each case must fail on a wrong expectation: one report bit flipped, one
# user-store bit flipped, or one closed-user drop too many.
echo "== wrong expectations"
for corrupt in report store drops; do
  python3 tests/unit/selection_cases.py "$BUILD/wrong_$corrupt" --corrupt "$corrupt" > /dev/null || exit 1
done
while read -r name case_name args; do
  [ -n "$name" ] || continue
  for corrupt in report store drops; do
    log=$BUILD/wrong_${corrupt}_$name.log
    # shellcheck disable=SC2086
    if run "$log" +cases="$BUILD/wrong_$corrupt/$case_name" $args; then
      fail "$name passed with a wrong $corrupt expectation"
    else
      passes=$((passes + 1))
    fi
  done
  echo "  $name: fails on a wrong report, store word and drop count"
done <<< "$RUNS"
for corrupt in capacity energy; do
  python3 tests/unit/selection_cases.py "$BUILD/wrong_$corrupt" --only random --corrupt "$corrupt" > /dev/null || exit 1
  log=$BUILD/wrong_$corrupt.log
  if run "$log" +cases="$BUILD/wrong_$corrupt/random" +seed=1 +gap=150 +fin_rate=3 +ready=1; then
    fail "random passed with a wrong $corrupt expectation"
  else
    echo "  random: fails on a wrong $corrupt expectation: $(grep -m1 -o "FAIL at .*" "$log")"
    passes=$((passes + 1))
  fi
done

# The result-buffer assertions must fire on a second set of norms, a V word
# for an empty entry and a V word ahead of its sorted norms.
echo "== assertions"
check_assertion() {
  local inject=$1 message=$2
  local log=$BUILD/inject$inject.log
  taskset -c 0 "$BUILD/obj/selection_tb" +cases="$BUILD/cases/random" +seed=11 +gap=0 \
    +fin_rate=100 +inject="$inject" > "$log" 2>&1
  if grep -q "$message" "$log"; then
    echo "  inject $inject: $(grep -m1 -o "selection: .*" "$log")"
    passes=$((passes + 1))
  else
    fail "inject $inject did not report '$message'"
  fi
}
check_assertion 1 "second set of norms"
check_assertion 2 "which is free or empty"
check_assertion 3 "before its norms were sorted"

# The stream checks must catch a broken copy of the accumulator: a report
# valid during reset, tlast apart from tvalid, a held report overwritten, and
# a report event without a transfer.
echo "== broken copies"
check_broken() {
  local name=$1 from=$2 to=$3 run_name=$4 message=$5
  local copy=$BUILD/broken_$name
  local case_name args
  read -r case_name args <<< "$(grep "^$run_name " <<< "$RUNS" | sed "s/^$run_name *//")"
  mkdir -p "$copy/rtl"
  cp rtl/*.v "$copy/rtl/"
  sed -i "s/$from/$to/" "$copy/rtl/user_accumulator.v"
  if cmp -s rtl/user_accumulator.v "$copy/rtl/user_accumulator.v"; then
    fail "broken copy $name: pattern not found"
    return
  fi
  taskset -c 0,1 verilator --binary --timing -j 2 --assert -Wno-fatal -Wno-WIDTH -Wno-UNUSED \
    --top-module selection_tb -Mdir "$copy/obj" -o selection_tb \
    -y "$copy/rtl" -y tb/macros tests/unit/selection_tb.sv > "$copy/build.log" 2>&1 \
    || { fail "build of broken copy $name"; return; }
  # shellcheck disable=SC2086
  taskset -c 0 "$copy/obj/selection_tb" +cases="$BUILD/cases/$case_name" $args > "$copy/run.log" 2>&1
  if grep -q "$message" "$copy/run.log"; then
    echo "  $name: $(grep -m1 -o "FAIL at .*" "$copy/run.log")"
    passes=$((passes + 1))
  else
    fail "broken copy $name was not caught"
  fi
}
check_broken valid_in_reset "assign rpt_tvalid = report_valid \&\& !rst;" "assign rpt_tvalid = report_valid;" \
  reset "rpt_tvalid high during reset"
check_broken last_apart "assign rpt_tlast = rpt_tvalid;" "assign rpt_tlast = report_valid;" \
  reset "rpt_tlast differs"
check_broken overwrite "wire report_blocked = reports \&\& report_valid;" "wire report_blocked = 1'b0;" \
  random_held "changed or withdrawn"
check_broken event "ev_report_sent <= rpt_tvalid \&\& rpt_tready;" "ev_report_sent <= rpt_tvalid;" \
  random_held "ev_report_sent pulsed"

echo "$passes passed, $failures failed"
[ "$failures" -eq 0 ]
