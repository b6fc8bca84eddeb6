#!/usr/bin/env bash
# Each step counts as one test; the last line gives the totals.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

# KEEP HOME AND THE CHECKOUT CLEAN
# Python would leave byte code beside the model, and Yosys (run by the sign-off command) keeps a
# command history under HOME unless XDG_STATE_HOME points elsewhere.
export PYTHONDONTWRITEBYTECODE=1
export XDG_STATE_HOME=$PWD/build/ci/state

passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -n 25 "build/ci/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

# A step started in the background; collect waits for each and counts it like a step.
background=()
step_background() {
  local name=$1
  shift
  ( start=$SECONDS; "$@" > "build/ci/$name.log" 2>&1; echo "$? $((SECONDS - start))" > "build/ci/$name.status" ) &
  background+=("$name")
}

collect() {
  wait
  local name status time
  for name in "${background[@]}"; do
    read -r status time < "build/ci/$name.status" || status=1
    if [ "$status" = 0 ]; then
      echo "PASS $name ($time s)"
      passed=$((passed + 1))
    else
      echo "FAIL $name (${time:-?} s)"
      tail -n 25 "build/ci/$name.log" | sed 's/^/    /'
      failed=$((failed + 1))
    fi
  done
  background=()
}

# MODEL
step model_tests python3 tests/model/test_model.py
step memory_map python3 tests/model/gen_memory_map.py

# UNIT BENCHES
step_background unit_benches env UNIT_JOBS=2 bash scripts/run_unit.sh

# FUNCTION, EVERY LEVEL
# The 850 MHz levels side by side, beside the unit benches above. The 1 GHz levels share their RTL,
# so they run the benches at their own period without coverage and mutants.
step_background signoff_pfc_antenna signoff run signoff/pfc_antenna.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/signoff/pfc_antenna
step_background signoff_yass_pfc signoff run signoff/yass_pfc.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/signoff/yass_pfc
step_background signoff_yass_pfc_one_lane signoff run signoff/yass_pfc_one_lane.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/signoff/yass_pfc_one_lane
collect
step_background signoff_pfc_antenna_1ghz signoff run signoff/pfc_antenna_1ghz.toml --only lock,design,bench -j 4 --out build/ci/signoff/pfc_antenna_1ghz
step_background signoff_yass_pfc_1ghz signoff run signoff/yass_pfc_1ghz.toml --only lock,design,bench -j 4 --out build/ci/signoff/yass_pfc_1ghz
collect

# PARTITION FLOW THROUGH GLOBAL PLACEMENT
step partition_place make THREADS=4 place LEVEL=pfc_antenna
step partition_equivalence make THREADS=4 equivalence LEVEL=pfc_antenna
step partition_early make THREADS=4 early LEVEL=pfc_antenna
step partition_floorplan_check make THREADS=4 check-floorplan LEVEL=pfc_antenna
step floorplan_check_bad_input make THREADS=4 test-check-floorplan

# TOP CONSTRAINTS ON ITS SYNTHESIZED NETLIST
step top_early make THREADS=4 early LEVEL=yass_pfc

# 1 GHZ GRADE
# Its partition through placement with its early sign-off and floorplan check, and its top's
# constraints on its synthesized netlist.
step partition_1ghz_place make THREADS=4 place LEVEL=pfc_antenna_1ghz
step partition_1ghz_early make THREADS=4 early LEVEL=pfc_antenna_1ghz
step partition_1ghz_floorplan_check make THREADS=4 check-floorplan LEVEL=pfc_antenna_1ghz
step top_1ghz_early make THREADS=4 early LEVEL=yass_pfc_1ghz

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
