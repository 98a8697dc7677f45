#!/usr/bin/env bash
# The project's own checks on a level's final layout
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:?usage: scripts/checks.sh fls_part|fls}
cores=${NUM_CORES:-4}
# The top's sign-off run whose IR folder the pin-landing check reads; signoff run writes
# build/signoff/fls unless it was given --out.
signoff_out=${SIGNOFF_OUT:-build/signoff/fls}
out=build/checks/$level
mkdir -p "$out"
failures=()

# Run one check and note a failure
check() {
  local name=$1
  shift
  local start=$SECONDS
  echo "checks: $name: $*"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "checks: $name passed in $((SECONDS - start)) s"
  else
    failures+=("$name")
    echo "checks: $name FAILED in $((SECONDS - start)) s, last lines of $out/$name.log:"
    tail -n 12 "$out/$name.log" | sed 's/^/    /'
  fi
  grep -E '^(PASS|FAIL) ' "$out/$name.log" | head -n 20 | sed 's/^/    /' || true
}

# Run the layout check in openroad, which takes its inputs from the environment
layout() {
  env LAYOUT_DB=build/$level/final.odb "$@" openroad -exit -no_init -threads "$cores" \
    scripts/check_layout.tcl
}

case $level in
  fls_part)
    # Shift the chains, count capture pulses, write the shift activity
    check scan_shift bash scripts/scan_shift_sim.sh --level fls_part --out build/shift_sim
    check scan_shift_bad_case bash scripts/scan_shift_sim.sh --self-test --out build/shift_sim

    # Utilization, SLVT share, hold buffers, insertion and skew
    check layout layout
    check layout_bad_case layout LAYOUT_CASE=tests/cases/check_layout/crowded_partition.tcl

    # IR drop of the shift workload
    check shift_ir bash scripts/shift_ir.sh --scope scan_shift_tb/dut --spef build/fls_part/final.spef \
      --out build/shift_ir/fls_part build/fls_part/final.odb build/shift_sim/fls_part/shift.vcd
    check shift_ir_bad_case bash scripts/shift_ir.sh --self-test --scope scan_shift_tb/dut \
      build/fls_part/final.odb build/shift_sim/fls_part/shift.vcd
    ;;
  fls)
    # Shift all 84 chains through the top and the four partitions
    check scan_shift bash scripts/scan_shift_sim.sh --level fls --out build/shift_sim

    # Channels, SLVT share, hold buffers, insertion and skew of the top
    check layout layout

    # Flat timing across both levels in every mode at both corners
    check flat_timing bash scripts/flat_timing.sh -j 2 --out build/flat_timing build/fls build/fls_part
    check flat_timing_bad_case bash scripts/flat_timing.sh --case tests/cases/flat_timing/late_clock_leaf.tcl \
      --out build/flat_timing/bad_case build/fls build/fls_part

    # IR drop of the shift workload, with each partition's own figure
    check shift_ir bash scripts/shift_ir.sh --scope scan_shift_tb/dut --spef build/fls/final.spef \
      --block fls_part=build/shift_ir/fls_part/results.txt --out build/shift_ir/fls \
      build/fls/final.odb build/shift_sim/fls/shift.vcd

    # Supply drop at the partitions' pin landings, from the top's sign-off run
    check ir_landing_vdd python3 scripts/ir_landing.py "$signoff_out/ir" VDD 1.6
    check ir_landing_vss python3 scripts/ir_landing.py "$signoff_out/ir" VSS 1.6
    check ir_landing_bad_case bash -c '! python3 scripts/ir_landing.py tests/cases/ir_landing VDD 1.6'

    # No control output unknown after reset
    check reset_xcheck bash scripts/reset_xcheck.sh
    ;;
  *)
    echo "checks: unknown level $level"
    exit 2
    ;;
esac

if [ ${#failures[@]} -gt 0 ]; then
  echo "checks: $level failed: ${failures[*]}"
  exit 1
fi
echo "checks: $level passed"
