#!/usr/bin/env bash
# Full-load header rate over several seeds
set -uo pipefail
cd "$(dirname "$0")/.."

seeds=${1:-8}
cycles=${2:-120000}
jobs=${3:-4}
out=${RATE_OUT:-build/rate}
max_missing=${RATE_MAX_MISSING:-1000000000}
replace=${RATE_REPLACE:-}
# RATE_PHASE spreads the links' first offers: aligned (all in one cycle, the
# arrangement that loses the most headers), staggered (link i first in cycle
# i mod 8) or random. RATE_BLOCK, where set, also counts the missing headers
# in each block of that many cycles.
phase=${RATE_PHASE:-aligned}
block=${RATE_BLOCK:-0}

fail() {
  echo "FAIL rate: $*"
  exit 1
}

# check the tools and the arguments
for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
for value in "$seeds" "$cycles" "$jobs" "$max_missing" "$block"; do
  [[ "$value" =~ ^[0-9]+$ ]] || fail "'$value' is not a whole number"
done
case "$phase" in
  staggered | aligned | random) ;;
  *) fail "RATE_PHASE '$phase' is not staggered, aligned or random" ;;
esac
if [ "$block" -gt 0 ] && [ $((cycles % block)) -ne 0 ]; then
  fail "RATE_BLOCK $block does not divide $cycles cycles"
fi
[ "$seeds" -ge 1 ] && [ "$jobs" -ge 1 ] || fail "need at least one seed and one job"

# List the top's RTL, the SRAM and kit cell models and the bench.
# RATE_REPLACE swaps listed files for others, as "rtl/fls_arbiter.sv=other.sv ...".
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("designs/fls.json"))["files"]))') \
  || fail "cannot read designs/fls.json"
files+=(tb/models/*.sv tests/cases/reset_xcheck/kit_cells.sv tb/fls_model.sv tb/fls_tb.sv)
for pair in $replace; do
  listed=${pair%%=*}
  other=${pair#*=}
  [ -f "$other" ] || fail "no file $other to replace $listed"
  found=0
  for index in "${!files[@]}"; do
    if [ "${files[$index]}" = "$listed" ]; then
      files[$index]=$other
      found=1
    fi
  done
  [ "$found" = 1 ] || fail "$listed is not in the file list"
  echo "rate: $listed replaced by $other"
done
for file in "${files[@]}"; do
  [ -f "$file" ] || fail "no file $file"
done

# build once
mkdir -p "$out"
rm -rf "$out/obj"
build=(verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module fls_tb
  --Mdir "$out/obj" -o fls_tb --build-jobs "$jobs" "${files[@]}")
echo "rate: ${build[*]}"
start=$SECONDS
"${build[@]}" > "$out/build.log" 2>&1 || {
  tail -n 20 "$out/build.log"
  fail "build failed, see $out/build.log"
}
echo "rate: built in $((SECONDS - start)) s"

# One run, with a time limit well above the bench's own watchdog. The
# bench's +max_missing comes from RATE_MAX_MISSING, by default so large
# that the runs measure and only a broken run fails.
run_seed() {
  local seed=$1
  local log=$out/seed_$seed.log
  local begin end
  begin=$(date +%s.%N)
  timeout $((600 + cycles / 50)) "$out/obj/fls_tb" +test=full_rate +seed="$seed" +rate_cycles="$cycles" \
    +max_missing="$max_missing" +rate_phase="$phase" +rate_block="$block" > "$log" 2>&1
  echo $? > "$out/seed_$seed.rc"
  end=$(date +%s.%N)
  python3 -c "print(f'{$end - $begin:.1f}')" > "$out/seed_$seed.seconds"
  echo "rate: seed $seed finished in $(cat "$out/seed_$seed.seconds") s"
}

echo "rate: $seeds seeds of $cycles cycles, first offers $phase, $jobs at a time, +max_missing=$max_missing"
rm -f "$out"/seed_*.log "$out"/seed_*.rc "$out"/seed_*.seconds
for seed in $(seq 1 "$seeds"); do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  echo "rate: seed $seed: $out/obj/fls_tb +test=full_rate +seed=$seed +rate_cycles=$cycles +max_missing=$max_missing" \
    "+rate_phase=$phase +rate_block=$block"
  run_seed "$seed" &
done
wait

# one line per seed, then the total
failed=0
total_headers=0
total_cycles=0
total_missing=0
printf '%-6s %10s %8s %8s %10s %9s  %s\n' seed headers cycles missing rate seconds verdict
for seed in $(seq 1 "$seeds"); do
  log=$out/seed_$seed.log
  status=$(cat "$out/seed_$seed.rc" 2>/dev/null || echo none)
  last=$(grep -v '^- ' "$log" 2>/dev/null | tail -n 1)
  line=$(grep -m 1 '^full_rate: [0-9]* headers in' "$log" 2>/dev/null)
  figure=$(grep -m 1 '^FIGURE full_rate_headers_per_cycle' "$log" 2>/dev/null | awk '{print $3}')
  read -r headers measured missing < <(echo "$line" | awk '{print $2, $5, $7}')
  verdict=PASS
  if [ "$status" != 0 ] || [ "$last" != "BENCH PASS" ] || [ -z "$line" ]; then
    verdict=FAIL
    failed=$((failed + 1))
    grep -m 1 '^ERROR' "$log" 2>/dev/null | sed 's/^/    /'
  fi
  printf '%-6s %10s %8s %8s %10s %9s  %s\n' "$seed" "${headers:--}" "${measured:--}" "${missing:--}" \
    "${figure:--}" "$(cat "$out/seed_$seed.seconds" 2>/dev/null)" "$verdict"
  if [ -n "$line" ]; then
    total_headers=$((total_headers + headers))
    total_cycles=$((total_cycles + measured))
    total_missing=$((total_missing + missing))
  fi
done
[ "$total_cycles" -gt 0 ] || fail "no run measured a window"
python3 -c "print(f'total: $total_headers headers in $total_cycles cycles, $total_missing missing, \
{1e6 * $total_missing / (8 * $total_cycles):.2f} per million, {$total_headers / $total_cycles:.6f} a cycle')"

# the missing headers of each block, summed over the runs
if [ "$block" -gt 0 ]; then
  blocks=$((cycles / block))
  for index in $(seq 0 $((blocks - 1))); do
    count=0
    sum=0
    for seed in $(seq 1 "$seeds"); do
      value=$(grep -m 1 "^full_rate: block $index: " "$out/seed_$seed.log" 2>/dev/null | awk '{print $9}')
      if [ -n "$value" ]; then
        count=$((count + 1))
        sum=$((sum + value))
      fi
    done
    [ "$count" = "$seeds" ] || fail "block $index is missing from $((seeds - count)) of $seeds logs"
    python3 -c "print(f'block $index (cycles $((index * block)) to $(((index + 1) * block - 1))): $sum missing \
over $seeds runs, {$sum / $seeds:.2f} a run, {1e6 * $sum / (8 * $block * $seeds):.2f} per million')"
  done
fi

if [ "$failed" -gt 0 ]; then
  fail "$failed of $seeds runs did not end in BENCH PASS, logs in $out"
fi
echo "PASS rate: $seeds runs ended in BENCH PASS"
