#!/usr/bin/env bash
# Quthing-FLS continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${NUM_CORES:-8}
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one step and count its verdict
step() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  echo "ci: $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
  grep -E '^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF|^figures:' "$log" | sed 's/^/    /' || true
}

# Expect a step to fail, to show that a check can fail
step_fails() {
  local name=$1
  shift
  local log=$out/$name.log
  echo "ci: $name (must fail): $*"
  if "$@" > "$log" 2>&1; then
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name passed on a bad input"
  else
    passed=$((passed + 1))
    echo "ci: $name failed as it must:"
    grep -E 'FAIL' "$log" | head -n 5 | sed 's/^/    /'
  fi
}

# Start a step in the background; collect counts its verdict
start_step() {
  local name=$1
  shift
  echo "ci: $name started: $*"
  ( "$@" > "$out/$name.log" 2>&1; echo $? > "$out/$name.rc" ) &
}
collect() {
  local name=$1
  local log=$out/$name.log
  if [ "$(cat "$out/$name.rc" 2>/dev/null)" = 0 ]; then
    passed=$((passed + 1))
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED, last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
  grep -E '^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF|^figures:' "$log" | sed 's/^/    /' || true
}

# Check sources, bench, mutants and coverage of both levels while the partition is placed
rm -f "$out"/*.rc
start_step function_fls_part signoff run signoff/fls_part.toml --only lock,design,bench,mutants,coverage \
  -j 3 --out "$out/signoff_fls_part"
start_step function_fls signoff run signoff/fls.toml --only lock,design,bench,mutants,coverage \
  -j 3 --out "$out/signoff_fls"

# Take the partition through global placement with the flow's own checks as errors
step flow_fls_part make ci-flow NUM_CORES="$cores" FLOW_THREADS="$cores"

# Check that each level's build under make signoff reads its own settings, and that the check can fail
step settings bash scripts/settings_test.sh

# Hold the placed partition to the floorplan and scan targets
check_floorplan() {
  openroad -no_init -exit -python scripts/check_floorplan.py "$@"
}
step floorplan_fls_part check_floorplan build/fls_part/4_place.odb flow/fls_part/settings.mk
step_fails floorplan_bad_case check_floorplan build/fls_part/4_place.odb flow/fls_part/settings.mk \
  tests/cases/check_floorplan_wrong_layer.mk

# Check that no control output is unknown after reset, and that the check can fail
step reset_xcheck bash scripts/reset_xcheck.sh
step_fails reset_xcheck_bad_case bash scripts/reset_xcheck.sh tests/cases/reset_xcheck/early_release.f

# Check the arbiter's pairing rules, and that the bench can fail
step arbiter_test env ARBITER_TEST_OUT="$out/arbiter_test" bash scripts/arbiter_test.sh
arbiter_bad_case() {
  sed 's/~head_bank\[b\] \& head_one)/~head_bank[b] \& head_two)/' rtl/fls_arbiter.sv > "$out/fls_arbiter_bad.sv"
  if cmp -s rtl/fls_arbiter.sv "$out/fls_arbiter_bad.sv"; then
    echo "the bad case's edit matched no line of rtl/fls_arbiter.sv"
    return 0
  fi
  ARBITER_TEST_OUT="$out/arbiter_bad_case" bash scripts/arbiter_test.sh "$out/fls_arbiter_bad.sv"
}
step_fails arbiter_bad_case arbiter_bad_case

# Measure the header rate at full unicast load
step rate env RATE_OUT="$out/rate" bash scripts/rate.sh 8 120000 4

# Merge the timing views of an input slew sweep, and refuse a sweep whose views differ elsewhere
cases=tests/cases/slew_views
step slew_views python3 flow/slew_views.py "$out/slew_views.lib" 320 10 $cases/view_10.lib 320 $cases/view_320.lib
step_fails slew_views_bad_case python3 flow/slew_views.py "$out/slew_views_bad.lib" 320 10 $cases/view_10.lib \
  320 $cases/bad_view_320.lib

# Prove the surviving mutants equivalent, and that the proofs can fail
step formal bash formal/prove.sh
step_fails formal_bad_intake bash formal/prove.sh control_intake
step_fails formal_bad_lane bash formal/prove.sh control_lane
step_fails formal_bad_arbiter bash formal/prove.sh control_arbiter
step_fails formal_bad_scheduler bash formal/prove.sh control_scheduler

# Judge constraints and taps early at both levels
step early_fls_part signoff run signoff/fls_part.toml --early build/fls_part/4_place.odb \
  --out "$out/early_fls_part"
step synth_fls make LEVEL=fls synth NUM_CORES="$cores" FLOW_THREADS="$cores"
step early_fls signoff run signoff/fls.toml --early build/fls/1_synth.v --out "$out/early_fls"

wait
collect function_fls_part
collect function_fls

echo
if [ ${#failures[@]} -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
