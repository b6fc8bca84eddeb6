#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
mkdir -p build/checks/logs
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/checks/logs/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($((SECONDS - start)) s)"
    grep -E "^(FAIL|NOT JUDGED|flat )" "build/checks/logs/$name.log" | head -n 10 | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

# A level takes part once it has a netlist. The partitions go first, since a top's clock report
# reads its partition's.
partitions=(pfc_antenna pfc_antenna_1ghz)
tops=(yass_pfc yass_pfc_one_lane yass_pfc_1ghz)
levels=()
for level in "${partitions[@]}" "${tops[@]}"; do
  [ -f "build/$level/synth.v" ] && levels+=("$level")
done

# CHECKS
for level in "${levels[@]}"; do
  step "check_floorplan_$level" make check-floorplan LEVEL="$level"
  step "scan_shift_$level" make scan-shift LEVEL="$level"
  step "slvt_share_$level" make slvt-share LEVEL="$level"
  step "clock_report_$level" make clock-report LEVEL="$level"
  step "spare_reach_$level" make spare-reach LEVEL="$level"
  step "dont_touch_$level" make check-dont-touch LEVEL="$level"
done
step fourstate make fourstate
for level in "${tops[@]}"; do
  [ -f "build/$level/synth.v" ] || continue
  step "check_keepout_$level" make check-keepout LEVEL="$level"
  step "flat_timing_$level" make flat-timing LEVEL="$level"
  if [ -f "build/$level/final.odb" ]; then
    step "check_views_$level" make THREADS=4 check-views LEVEL="$level"
  fi
done

# FAILING CASES
step test_check_floorplan make test-check-floorplan
step test_scan_shift make test-scan-shift
step test_fourstate make test-fourstate
step test_slvt_share make test-slvt-share
step test_check_keepout make test-check-keepout
step test_clock_report make test-clock-report
step test_flat_timing make test-flat-timing
step test_check_views make THREADS=4 test-check-views
step test_spare_reach make test-spare-reach
step test_base_digest make test-base-digest
step test_layer_digest make test-layer-digest
step test_timing_at_period make test-timing-at-period
step test_dont_touch make test-dont-touch

# VITERBI LANE READ END
step test_lane_read_end make test-lane-read-end

# SPARE CELL CASES
step test_spare_cells make test-spare-cells

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
