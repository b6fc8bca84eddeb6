#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

build_root=build/bench
period_ns=1.176
passed=0
failed=0

# Runs come from the design description when it names them, so that this
# script and sign-off run the same cases.
runs_of() {
  local design=$1
  shift
  if [ -f "$design" ]; then
    python3 -c 'import json, sys
for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(entry["plusargs"] if isinstance(entry, dict) else entry)' "$design"
  else
    printf '%s\n' "$@"
  fi
}

# The design's defines and its bench's defines, as Verilator options.
defines_of() {
  python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
print(" ".join("-D" + name for name in design.get("defines", []) + design["bench"].get("defines", [])))' "$1"
}

run_bench() {
  local top=$1 list=$2 design=$3
  shift 3
  local folder=$build_root/$(basename "$design" .json)
  mkdir -p "$folder"

  mapfile -t runs < <(runs_of "$design" "$@")
  if [ ${#runs[@]} -eq 0 ]; then
    echo "FAIL $top: no runs could be read from $design"
    failed=$((failed + 1))
    return
  fi

  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps \
       -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
       --top-module "$top" --Mdir "$folder/obj" -o "$top" $(defines_of "$design") \
       -f "$list" > "$folder/build.log" 2>&1; then
    for run in "${runs[@]}"; do
      echo "FAIL $top $run: the bench does not build (see $folder/build.log)"
      failed=$((failed + 1))
    done
    return
  fi

  for run in "${runs[@]}"; do
    local name=${run//[^A-Za-z0-9=.,+-]/_}
    local log=$folder/run.${name#+}.log
    local start=$SECONDS
    # These are RTL runs, so the scan_out tie-off is checked as well.
    # shellcheck disable=SC2086
    "$folder/obj/$top" $run +check_scan_out "+period_ns=$period_ns" > "$log" 2>&1
    local status=$?
    local last
    last=$(grep -v -E '^(FIGURE |SIGNOFF |- )' "$log" | sed '/^[[:space:]]*$/d' | tail -n 1)
    local seconds=$((SECONDS - start))
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log"; then
      echo "PASS $top $run (${seconds} s)"
      passed=$((passed + 1))
    else
      local reason
      reason=$(grep -m 1 -E 'BENCH FAIL|%Error|%Fatal' "$log" || echo "$last")
      echo "FAIL $top $run (${seconds} s): $reason"
      failed=$((failed + 1))
    fi
  done
}

benches=("$@")
[ ${#benches[@]} -eq 0 ] && benches=(top one_lane antenna)

for bench in "${benches[@]}"; do
  case $bench in
    top)
      run_bench yass_pfc_tb tb/bench.f designs/yass_pfc.json \
        +test=formats20 +test=formats320 +test=workload +test=resets +test=fifo_full +test=config +test=misaligned \
        +test=edge_tones +test=er_su
      ;;
    one_lane)
      run_bench yass_pfc_tb tb/bench.f designs/yass_pfc_one_lane.json
      ;;
    antenna)
      run_bench pfc_antenna_tb tb/antenna_bench.f designs/pfc_antenna.json \
        +test=lltf_products +test=gaps +test=enable +test=edge_tones
      ;;
    *)
      echo "unknown bench $bench (top, one_lane or antenna)"
      failed=$((failed + 1))
      ;;
  esac
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
