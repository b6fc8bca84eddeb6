#!/usr/bin/env bash
# Unit benches of the lanes, the partition, the decoder and the MAC side, each at a few seeds.
set -u
cd "$(dirname "$0")/.."
build_root=build/unit
results=$build_root/results
rm -rf "$results"
mkdir -p "$results"

# Each bench is built and run in a job of its own, at most UNIT_JOBS at a time, and prints one PASS
# or FAIL line for each run; the lines are gathered in the order of this file.
jobs_max=${UNIT_JOBS:-4}
job=0
spawn() {
  while [ "$(jobs -rp | wc -l)" -ge "$jobs_max" ]; do wait -n; done
  job=$((job + 1))
  "$@" > "$results/$(printf %02d $job)" 2>&1 &
}

build_bench() {
  local top=$1 folder=$2 sources=$3
  shift 3
  verilator --binary --timing -j 4 --timescale 1ns/1ps --assert \
    -Wno-fatal -Wno-lint -Wno-style -Wno-LATCH -Wno-TIMESCALEMOD \
    -y "$sources" -y models +libext+.v+.sv --top-module "$top" --Mdir "$folder/obj" -o "$top" \
    "$@" "tb/unit/$top.sv" > "$folder/build.log" 2>&1
}

run_unit() {
  run_unit_in "$1" "$1" "" "${@:2}"
}

# A bench built with one of its parameters overridden, in a folder of its own.
run_unit_with() {
  local top=$1 parameter=$2
  run_unit_in "$top" "$top.${parameter//[^A-Za-z0-9]/_}" "-G$parameter" "${@:3}"
}

run_unit_in() {
  local top=$1 name=$2 option=$3
  shift 3
  local folder=$build_root/$name
  local label=$top${option:+ $option}
  mkdir -p "$folder"
  if ! build_bench "$top" "$folder" rtl $option; then
    echo "FAIL $label: the bench does not build (see $folder/build.log)"
    return
  fi
  for run in "$@"; do
    local log=$folder/run.${run//[^A-Za-z0-9=]/_}.log
    "$folder/obj/$top" $run > "$log" 2>&1
    local status=$?
    if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q -E 'BENCH FAIL|%Error' "$log"; then
      echo "PASS $label $run"
    else
      echo "FAIL $label $run: $(grep -m 1 -E 'BENCH FAIL|%Error' "$log" || tail -n 1 "$log")"
    fi
  done
}

# A broken RTL copy under build/unit/<case>/rtl must make the bench fail with the given message.
run_broken() {
  local case=$1 top=$2 run=$3 message=$4
  local folder=$build_root/$case
  rm -rf "$folder/rtl"
  mkdir -p "$folder"
  cp -r rtl "$folder/rtl"
  if ! patch -d "$folder" -p1 < "tests/cases/unit/$case.patch" > "$folder/patch.log" 2>&1; then
    echo "FAIL $case: the patch does not apply (see $folder/patch.log)"
    return
  fi
  if ! build_bench "$top" "$folder" "$folder/rtl"; then
    echo "FAIL $case: $top does not build on the patched RTL (see $folder/build.log)"
    return
  fi
  local log=$folder/run.log
  "$folder/obj/$top" $run > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q -E 'BENCH FAIL|%Error' "$log"; then
    echo "FAIL $case: $top $run passes on the patched RTL"
  elif ! grep -q -E "$message" "$log"; then
    echo "FAIL $case: $top $run fails without '$message': $(grep -m 1 -E 'ERROR|BENCH FAIL|%Error' "$log" || tail -n 1 "$log")"
  else
    echo "PASS $case $top $run: $(grep -m 1 -E "$message" "$log")"
  fi
}

spawn run_unit pfc_viterbi_lane_tb +seed=1 +seed=7
spawn run_unit pfc_viterbi_one_lane_tb +seed=1 +seed=7 +seed=13
spawn run_unit pfc_mac_unit_tb +seed=1 +seed=3 +seed=5
spawn run_unit pfc_decoder_unit_tb +seed=1
spawn run_unit_with pfc_decoder_unit_tb DECODERS=1 +seed=1
spawn run_unit pfc_antenna_unit_tb +case=tests/cases/antenna/gaps +case=tests/cases/antenna/enable \
  +case=tests/cases/antenna/short_reset

# ANTENNA ENABLE SWEEPS
sweeps=()
for sweep in enable_lower enable_upper swap_lower swap_upper swap_group pair_lower pair_upper pair_group off_all off_one; do
  for period in 1.176 1.0; do
    sweeps+=("+case=tests/cases/sweep/$sweep +period_ns=$period")
  done
done
spawn run_unit yass_pfc_enable_tb "${sweeps[@]}"
spawn run_unit_with yass_pfc_enable_tb DECODERS=1 "${sweeps[@]}"

# A sweep whose trailer expects one PPDU fewer must fail on the trailer's packet.
run_bad_sweep() {
  local case=$1 sweep=$2 message=$3
  local folder=$build_root/$case
  mkdir -p "$folder"
  if ! python3 scripts/cases/uncounted_trailer.py "tests/cases/sweep/$sweep" "$folder/case" > "$folder/case.log" 2>&1; then
    echo "FAIL $case: the bad sweep was not written (see $folder/case.log)"
    return
  fi
  if ! build_bench yass_pfc_enable_tb "$folder" rtl; then
    echo "FAIL $case: yass_pfc_enable_tb does not build (see $folder/build.log)"
    return
  fi
  local log=$folder/run.log
  "$folder/obj/yass_pfc_enable_tb" "+case=$folder/case" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q -E 'BENCH FAIL|%Error' "$log"; then
    echo "FAIL $case: the sweep bench passes on the bad sweep"
  elif ! grep -q -E "$message" "$log"; then
    echo "FAIL $case: the sweep bench fails without '$message': $(grep -m 1 -E 'BENCH FAIL|%Error' "$log" || tail -n 1 "$log")"
  else
    echo "PASS $case yass_pfc_enable_tb: $(grep -m 1 -E "$message" "$log" | cut -c 1-160)"
  fi
}

spawn run_bad_sweep uncounted_trailer swap_lower 'BENCH FAIL trailer packet: got'

# BROKEN MACRO CLOCK GATES
spawn run_broken sram_gate_open pfc_antenna_unit_tb +case=tests/cases/antenna/gaps \
  'macro clock u_bank[01]\.clk rose with ce_in low'
spawn run_broken sram_gate_writes_only pfc_antenna_unit_tb +case=tests/cases/antenna/gaps \
  'macro clock u_bank[01]\.clk did not rise with ce_in high'
spawn run_broken regfile_gate_open pfc_decoder_unit_tb +seed=1 \
  'macro clock u_softbit_store\.u_bank[01]\.rclk rose with ren_in low'
spawn run_broken survivor_gate_open pfc_viterbi_lane_tb +seed=1 \
  'macro clock u_survivor_memory\.wclk rose with wen_in low'

# REFERENCE AND PPDU OPENING WHILE ANTENNA_ENABLE CHANGES
spawn run_broken reference_leaving yass_pfc_enable_tb "+case=tests/cases/sweep/pair_lower +period_ns=1.176" \
  'BENCH FAIL packet [0-9]+ \(point [0-9]+, offset [0-9-]+\): got'
spawn run_broken sequence_skip yass_pfc_enable_tb "+case=tests/cases/sweep/swap_lower +period_ns=1.176" \
  'BENCH FAIL packet 0: sequence 2 and lost_count 0 where sequence 1'
spawn run_broken open_while_disabled pfc_decoder_unit_tb +seed=1 \
  'ppdu_open 1 in the cycle that starts symbol 0 with ANTENNA_ENABLE 00'
spawn run_broken open_edge_idle pfc_decoder_unit_tb +seed=1 \
  'ppdu_open 0 in the cycle that starts symbol 0 with ANTENNA_ENABLE ff'

# ONE-LANE SLOTS
spawn run_broken survivor_slot_write pfc_viterbi_one_lane_tb +seed=1 \
  'survivor memory 0 row [0-9]+ of open codeword [0-9]+ overwritten'

wait
cat "$results"/*
passed=$(cat "$results"/* | grep -c '^PASS')
failed=$(cat "$results"/* | grep -c '^FAIL')
expected=63
if [ $((passed + failed)) -ne $expected ]; then
  echo "FAIL unit benches: $((passed + failed)) results, $expected expected"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
