#!/usr/bin/env bash
# Unit benches of the lane, the partition, the decoder and the MAC side, each at a few seeds.
set -u
cd "$(dirname "$0")/.."
build_root=build/unit
passed=0
failed=0

run_unit() {
  local top=$1
  shift
  local folder=$build_root/$top
  mkdir -p "$folder"
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps --assert \
       -Wno-fatal -Wno-lint -Wno-style -Wno-LATCH -Wno-TIMESCALEMOD \
       -y rtl -y models +libext+.v+.sv --top-module "$top" --Mdir "$folder/obj" -o "$top" \
       "tb/unit/$top.sv" > "$folder/build.log" 2>&1; then
    echo "FAIL $top: the bench does not build (see $folder/build.log)"
    failed=$((failed + 1))
    return
  fi
  for run in "$@"; do
    local log=$folder/run.${run//[^A-Za-z0-9=]/_}.log
    "$folder/obj/$top" $run > "$log" 2>&1
    local status=$?
    if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q -E 'BENCH FAIL|%Error' "$log"; then
      echo "PASS $top $run"
      passed=$((passed + 1))
    else
      echo "FAIL $top $run: $(grep -m 1 -E 'BENCH FAIL|%Error' "$log" || tail -n 1 "$log")"
      failed=$((failed + 1))
    fi
  done
}

run_unit pfc_viterbi_lane_tb +seed=1 +seed=7
run_unit pfc_mac_unit_tb +seed=1 +seed=3 +seed=5
run_unit pfc_decoder_unit_tb +seed=1
run_unit pfc_antenna_unit_tb +case=tests/cases/antenna/gaps +case=tests/cases/antenna/enable \
  +case=tests/cases/antenna/short_reset

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
