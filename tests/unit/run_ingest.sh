#!/usr/bin/env bash
# Ingest, port buffer and CSR unit tests
set -u
export PYTHONDONTWRITEBYTECODE=1

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_ingest
cases="random short long dropped burst reset enable"
sections="reset_values writes strobes unmapped counters counter_wrap read_during_write counter_read_timing
          clear clear_coincident clear_cfg_reset clear_clk_reset waiting_response transfer_in_reset"
misses=0

mkdir -p "$build"
cd "$root" || exit 1

miss() {
  echo "MISS $1"
  misses=$((misses + 1))
}

# vectors from the model, and a copy of each with one wrong expectation
echo "== vectors"
for name in $cases; do
  python3 tests/unit/ingest_vectors.py "$name" "$build" || miss "vectors $name"
  python3 tests/unit/ingest_vectors.py "$name" "$build" --corrupt > /dev/null || miss "vectors $name corrupt"
done

# build both benches
verilate() {
  local top=$1
  shift
  verilator --binary --timing -j 2 --assert -Wno-fatal --top-module "$top" \
    -Mdir "$build/obj_$top" -o "$top" "$@" > "$build/$top.build.log" 2>&1
}

echo "== build"
verilate ingest_tb rtl/ingest.v rtl/block_normalizer.v rtl/port_buffer.v rtl/sram_sp_256x64.v \
  tb/macros/fakeram_256x64.v tests/unit/ingest_tb.sv || miss "build ingest_tb (see $build/ingest_tb.build.log)"
verilate csr_tb rtl/csr.v tests/unit/csr_tb.sv || miss "build csr_tb (see $build/csr_tb.build.log)"

# run one bench and report its verdict line
run() {
  local log=$1
  shift
  "$@" > "$log" 2>&1
  grep -E "^(PASS|FAIL)" "$log" | tail -1
}

echo "== ingest"
for name in $cases; do
  verdict=$(run "$build/ingest_$name.log" "$build/obj_ingest_tb/ingest_tb" +case="$name" +seed=1)
  echo "$verdict"
  [[ $verdict == PASS* ]] || miss "ingest $name (see $build/ingest_$name.log)"
done

echo "== ingest with a wrong expectation, each must fail"
for name in $cases; do
  verdict=$(run "$build/ingest_${name}_corrupt.log" "$build/obj_ingest_tb/ingest_tb" +case="$name" +seed=1 \
    +stim="$build/${name}_corrupt.stim" +exp="$build/${name}_corrupt.exp")
  echo "  $name: ${verdict:-no verdict}"
  [[ $verdict == FAIL* ]] || miss "ingest $name passed a wrong expectation"
done

echo "== csr"
verdict=$(run "$build/csr.log" "$build/obj_csr_tb/csr_tb")
echo "$verdict"
[[ $verdict == PASS* ]] || miss "csr (see $build/csr.log)"

echo "== csr with a wrong expectation in each section, each must fail"
for section in $sections; do
  verdict=$(run "$build/csr_$section.log" "$build/obj_csr_tb/csr_tb" +corrupt="$section")
  echo "  $section: ${verdict:-no verdict}"
  [[ $verdict == FAIL* ]] || miss "csr section $section passed a wrong expectation"
done

if [ "$misses" -eq 0 ]; then
  echo "UNIT INGEST PASS"
else
  echo "UNIT INGEST FAIL: $misses misses"
  exit 1
fi
