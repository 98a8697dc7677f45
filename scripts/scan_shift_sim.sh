#!/usr/bin/env bash
# Scan shift simulation of the gate-level netlists
set -uo pipefail
cd "$(dirname "$0")/.."

level=fls_part
netlists=()
chains=()
out_root=build/shift_sim
patterns=
vcd_cycles=128
case_file=
self_test=0
time_limit=${SCAN_SHIFT_TIME_LIMIT:-3600}
start=$SECONDS

fail() {
  echo "FAIL scan_shift_sim: $*"
  exit 1
}

usage() {
  echo "usage: $0 [--level fls_part|fls] [--netlist FILE]... [--chains FILE]... [--out DIR]"
  echo "       [--patterns N] [--vcd-cycles N] [--case FILE] [--self-test]"
  exit 2
}

# read the options
while [ $# -gt 0 ]; do
  case $1 in
    --level) level=$2; shift 2 ;;
    --netlist) netlists+=("$2"); shift 2 ;;
    --chains) chains+=("$2"); shift 2 ;;
    --out) out_root=$2; shift 2 ;;
    --patterns) patterns=$2; shift 2 ;;
    --vcd-cycles) vcd_cycles=$2; shift 2 ;;
    --case) case_file=$2; shift 2 ;;
    --self-test) self_test=1; shift ;;
    *) usage ;;
  esac
done
[ "$self_test" = 1 ] && level=fls_part
case $level in
  fls_part)
    [ ${#netlists[@]} -gt 0 ] || netlists=(build/fls_part/final.v)
    [ ${#chains[@]} -gt 0 ] || chains=(build/fls_part/scan_chains.txt)
    share_limit=0
    patterns=${patterns:-4}
    ;;
  fls)
    [ ${#netlists[@]} -gt 0 ] || netlists=(build/fls/final.v build/fls_part/final.v)
    [ ${#chains[@]} -gt 0 ] || chains=(build/fls/scan_chains.txt build/fls_part/scan_chains.txt)
    share_limit=35
    patterns=${patterns:-2}
    ;;
  *) usage ;;
esac
[[ $patterns =~ ^[1-9][0-9]*$ ]] || fail "--patterns takes a positive count"
if [ -n "$case_file" ] && [ -f "$case_file" ]; then
  share_limit=$(awk '$1 == "share_limit" { print $2 }' "$case_file")
  share_limit=${share_limit:-0}
fi

# Run the bad case, which must fail
if [ "$self_test" = 1 ]; then
  bad_case=tests/cases/scan_shift/bypassed_flop.case
  echo "scan_shift_sim: self test, $bad_case must fail"
  mkdir -p "$out_root" || fail "cannot create $out_root"
  options=()
  for file in "${netlists[@]}"; do options+=(--netlist "$file"); done
  for file in "${chains[@]}"; do options+=(--chains "$file"); done
  bash "$0" --level fls_part "${options[@]}" --out "$out_root/self_test" --patterns 1 \
    --vcd-cycles 8 --case "$bad_case" 2>&1 | sed -u 's/^/    /' | tee "$out_root/self_test.log"
  status=${PIPESTATUS[0]}
  if [ "$status" -eq 0 ]; then
    echo "FAIL scan_shift_sim: self test passed on the bad case $bad_case"
    exit 1
  fi
  grep -q "FAIL flush chain" "$out_root/self_test.log" \
    || fail "self test: the bad case failed, but not in the flush of its chain"
  grep -q "FAIL share" "$out_root/self_test.log" \
    || fail "self test: the bad case failed, but not in the slot share"
  echo "PASS scan_shift_sim self test: the bad case fails in $((SECONDS - start)) s"
  exit 0
fi

# check the tools and inputs
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
kit_files=()
for group in AO INVBUF OA SEQ SIMPLE; do
  file=$(ls "$kit"/asap7sc7p5t_${group}_RVT_TT_*.v 2> /dev/null | head -n 1)
  [ -n "$file" ] || fail "no $group models in $kit"
  kit_files+=("$file")
done
[ -f "$kit/empty.v" ] || fail "no $kit/empty.v"
for file in "${netlists[@]}" "${chains[@]}" ${case_file:+"$case_file"}; do
  [ -f "$file" ] || fail "$file not found"
done
out=$out_root/$level
if [ -n "$case_file" ]; then
  out=$out_root/$(basename "$case_file" .case)
fi
mkdir -p "$out" || fail "cannot create $out"
rm -f "$out"/*.log "$out"/*.txt "$out"/shift.vcd
echo "scan_shift_sim: level $level, netlists ${netlists[*]}, chains ${chains[*]}, output $out"

# trace the chains and write the testbench tables
prepare=(python3 tb/scan/scan_netlist.py prepare --top "$level" --out "$out")
for file in "${netlists[@]}"; do prepare+=(--netlist "$file"); done
for file in "${chains[@]}"; do prepare+=(--chains "$file"); done
for file in "${kit_files[@]}" "$kit/empty.v"; do prepare+=(--kit "$file"); done
[ -n "$case_file" ] && prepare+=(--case "$case_file")
echo "scan_shift_sim: tracing the chains in the netlist"
"${prepare[@]}" > "$out/trace.log" 2>&1
trace_status=$?
grep -vE '^scan_netlist: chain [0-9]+ ' "$out/trace.log"
[ "$trace_status" -le 2 ] || fail "the chain tracer crashed, see $out/trace.log"
[ -f "$out/scan_probes.svh" ] || fail "the chain tracer wrote no testbench tables"

# build the simulation
sources=(tb/scan/scan_shift_tb.sv "$out/flop_delay.v" "$out/netlist.v" tb/models/fakeram_256x64.sv
  tb/models/fakeram7_256x256.sv rtl/fls_pkg.sv rtl/fls_sync.sv rtl/fls_capture_control.sv
  rtl/fls_clock_gate.sv rtl/fls_clock_mux.sv rtl/fls_clock_or.sv rtl/fls_clock_control.sv)
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "$file is missing"
done
libraries=()
for file in "${kit_files[@]}" "$kit/empty.v"; do libraries+=(-l "$file"); done
echo "scan_shift_sim: building with iverilog"
if ! iverilog -g2012 -s scan_shift_tb -I "$out" -o "$out/sim.vvp" "${sources[@]}" "${libraries[@]}" \
    > "$out/build.log" 2>&1; then
  grep -E 'error' "$out/build.log" | head -n 20
  fail "iverilog could not build the simulation, see $out/build.log"
fi
echo "scan_shift_sim: built in $((SECONDS - start)) s"

# Run the controller, reference and activity runs side by side
run=(timeout "$time_limit" vvp -n "$out/sim.vvp" "+tables=$out" "+patterns=$patterns" "+share_limit=$share_limit")
"${run[@]}" +reference "+captures=$out/capture_reference.txt" > "$out/reference.log" 2>&1 &
reference_pid=$!
"${run[@]}" "+captures=$out/capture_vcd.txt" "+vcd=$out/shift.vcd" "+vcd_cycles=$vcd_cycles" \
  > "$out/vcd.log" 2>&1 &
vcd_pid=$!
echo "scan_shift_sim: simulating $patterns patterns with the capture controllers"
"${run[@]}" "+captures=$out/capture_controller.txt" 2>&1 | tee "$out/controller.log" \
  | grep --line-buffered -E '^\[|^(FAIL|MISS|PASS)|^capture [0-9]+: slot|^share' | sed -u 's/^/    /'
controller_status=${PIPESTATUS[0]}
echo "scan_shift_sim: controller run ended with status $controller_status after $((SECONDS - start)) s"
wait "$reference_pid"
reference_status=$?
echo "scan_shift_sim: reference run ended with status $reference_status"
grep -E '^(FAIL|MISS|PASS)' "$out/reference.log" | head -n 20 | sed 's/^/    /'
wait "$vcd_pid"
vcd_status=$?
echo "scan_shift_sim: activity run ended with status $vcd_status after $((SECONDS - start)) s"
grep -E '^\[.*vcd|^FAIL' "$out/vcd.log" | sed 's/^/    /'

# compare the captures with the reference
python3 tb/scan/scan_netlist.py compare --flops "$out/flops.txt" \
  --controller "$out/capture_controller.txt" --reference "$out/capture_reference.txt" \
  > "$out/compare.log" 2>&1
compare_status=$?
cat "$out/compare.log"

# summarize
echo
grep -E '^flush: chain' "$out/controller.log"
grep -E '^capture [0-9]+: slot|^share' "$out/controller.log"
failures=()
[ "$trace_status" -eq 0 ] || failures+=("chain trace")
[ "$controller_status" -eq 0 ] && grep -q '^PASS scan_shift_tb' "$out/controller.log" \
  || failures+=("controller run")
[ "$reference_status" -eq 0 ] && grep -q '^PASS scan_shift_tb' "$out/reference.log" \
  || failures+=("reference run")
[ "$compare_status" -eq 0 ] || failures+=("capture against reference")
instances=0
if [ -s "$out/shift.vcd" ]; then
  instances=$(sed -n '1,/\$enddefinitions/p' "$out/shift.vcd" | grep -c '\$scope module')
fi
if [ "$vcd_status" -ne 0 ] || ! grep -q 'vcd: window of' "$out/vcd.log" || [ "$instances" -lt 1000 ]; then
  failures+=("activity dump")
else
  echo "scan_shift_sim: activity of $vcd_cycles test_clk cycles (2.5 ns) in $out/shift.vcd," \
    "$(du -h "$out/shift.vcd" | cut -f1), $instances scopes, design scopes $(paste -sd' ' "$out/scopes.txt")"
fi
if [ "$level" = fls_part ]; then
  echo "scan_shift_sim: slot share not judged at the partition, which shifts in one slot." \
    "Every shift edge had to clock all of its flops or none."
fi
echo "scan_shift_sim: finished in $((SECONDS - start)) s"
if [ ${#failures[@]} -gt 0 ]; then
  fail "$level: ${failures[*]}"
fi
echo "PASS scan_shift_sim $level"
