#!/usr/bin/env bash
# Flat timing across the hierarchy
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

usage() {
  cat <<'EOF'
usage: scripts/flat_timing.sh [-j JOBS] [--out DIR] [--modes "func capture shift"] [--corners "slow fast"]
                              [--no-spef] [--case FILE] TOP [PARTITION]
  TOP and PARTITION are layout folders: build/LEVEL (final.v, final.spef) or a signoff
  output folder (layout/final.v, parasitics/SS.spef and FF.spef). PARTITION is needed when
  TOP instantiates fls_part. --no-spef times without wires and can never pass. --case runs
  the self-test on a bad case from tests/cases/flat_timing, in func at the slow corner unless
  modes or corners are given.
EOF
}

# Read options
jobs=1
out=build/flat_timing
modes=""
corners=""
use_spef=1
bad_case=""
folders=()
while [ $# -gt 0 ]; do
  case $1 in
    -j) jobs=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --no-spef) use_spef=0; shift ;;
    --case) bad_case=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    -*) usage; echo "flat_timing: FAIL (unknown option $1)"; exit 1 ;;
    *) folders+=("$1"); shift ;;
  esac
done
if [ ${#folders[@]} -lt 1 ] || [ ${#folders[@]} -gt 2 ]; then
  usage
  echo "flat_timing: FAIL (give one or two layout folders)"
  exit 1
fi
if [ -n "$bad_case" ]; then
  if [ ! -r "$bad_case" ]; then
    echo "flat_timing: FAIL (cannot read $bad_case)"
    exit 1
  fi
  bad_case=$(cd "$(dirname "$bad_case")" && pwd)/$(basename "$bad_case")
  modes=${modes:-func}
  corners=${corners:-slow}
fi
modes=${modes:-func capture shift}
corners=${corners:-slow fast}

# Share the cores between sessions
cores=${NUM_CORES:-4}
[ "$jobs" -gt "$cores" ] && jobs=$cores
threads=$((cores / jobs))
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Find a level's netlist and parasitics
# A signoff output folder holds one SPEF a corner; the flow writes one for both corners.
netlist_of() {
  if [ -f "$1/layout/final.v" ]; then echo "$1/layout/final.v"; else echo "$1/final.v"; fi
}
spef_of() {
  local kit_corner
  kit_corner=$([ "$2" = slow ] && echo SS || echo FF)
  if [ -d "$1/parasitics" ]; then echo "$1/parasitics/$kit_corner.spef"; else echo "$1/final.spef"; fi
}

top=${folders[0]}
top_netlist=$(netlist_of "$top")
if [ ! -r "$top_netlist" ]; then
  echo "flat_timing: FAIL (cannot read $top_netlist)"
  exit 1
fi
design=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$top_netlist" | tail -n 1)
netlists=$top_netlist
if grep -q '^ *fls_part ' "$top_netlist"; then
  if [ ${#folders[@]} -lt 2 ]; then
    echo "flat_timing: FAIL ($top_netlist instantiates fls_part; give the partition's folder too)"
    exit 1
  fi
  part=${folders[1]}
  netlists="$(netlist_of "$part") $top_netlist"
fi
echo "flat_timing: $design from $netlists, modes $modes, corners $corners, $jobs sessions of $threads threads"

# Run one session
run_session() {
  local mode=$1 corner=$2 spefs=""
  if [ "$use_spef" = 1 ]; then
    spefs=$(spef_of "$top" "$corner")
    [ -n "${part:-}" ] && spefs="$spefs $(spef_of "$part" "$corner")"
  fi
  local start=$SECONDS
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_DESIGN=$design FLAT_NETLISTS=$netlists FLAT_SPEFS=$spefs \
    FLAT_CASE=$bad_case FLAT_OUT=$out sta -no_init -no_splash -exit -threads "$threads" "$root/scripts/flat_timing.tcl" \
    > "$out/$mode.$corner.log" 2>&1
  local status=$?
  echo "flat_timing: $mode $corner finished in $((SECONDS - start)) s with status $status"
  grep -E '^(PASS|FAIL|NOTE) ' "$out/$mode.$corner.log" | sed 's/^/    /'
}

# Run every mode at every corner, one corner a session
rm -f "$out"/*.figures
running=0
for mode in $modes; do
  for corner in $corners; do
    echo "flat_timing: $mode $corner started"
    run_session "$mode" "$corner" &
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
      wait -n
      running=$((running - 1))
    fi
  done
done
wait

# Collect figures
figure() {
  sed -n "s/^$2 //p" "$1" | head -n 1
}
failures=0
printf '\n%-8s %-5s %10s %12s %10s %12s %10s %16s %8s  %s\n' mode corner "setup WNS" "setup TNS" "hold WNS" \
  "hold TNS" clock "insertion" skew verdict
for mode in $modes; do
  for corner in $corners; do
    file=$out/$mode.$corner.figures
    if [ ! -f "$file" ]; then
      printf '%-8s %-5s %s\n' "$mode" "$corner" "no figures: see $out/$mode.$corner.log"
      failures=$((failures + 1))
      continue
    fi
    verdict=$(figure "$file" verdict)
    [ "$verdict" = PASS ] || failures=$((failures + 1))
    printf '%-8s %-5s %10s %12s %10s %12s %10s %16s %8s  %s %s\n' "$mode" "$corner" \
      "$(figure "$file" setup_wns_ps)" "$(figure "$file" setup_tns_ps)" "$(figure "$file" hold_wns_ps)" \
      "$(figure "$file" hold_tns_ps)" "$(figure "$file" clock)" \
      "$(figure "$file" insertion_min_ps)-$(figure "$file" insertion_max_ps)" "$(figure "$file" skew_ps)" \
      "$verdict" "$(failed=$(figure "$file" failed); [ -n "$failed" ] && echo "failed: $failed")"
  done
done
echo "    (ps; insertion and skew at the flops, judged for clk in func and capture)"

if [ -n "$bad_case" ]; then
  if [ "$failures" -gt 0 ]; then
    echo "flat_timing: self-test FAIL ($failures sessions did not fail as $(basename "$bad_case") expects, logs in $out)"
    exit 1
  fi
  echo "flat_timing: self-test PASS ($(basename "$bad_case") failed as expected in every session)"
  exit 0
fi
if [ "$failures" -gt 0 ]; then
  echo "flat_timing: FAIL ($failures sessions failed, logs in $out)"
  exit 1
fi
echo "flat_timing: PASS (every mode at every corner)"
