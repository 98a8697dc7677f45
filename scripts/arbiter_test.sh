#!/usr/bin/env bash
# Arbiter unit bench
set -uo pipefail
cd "$(dirname "$0")/.."

source=${1:-rtl/fls_arbiter.sv}
out=${ARBITER_TEST_OUT:-build/arbiter_test}
jobs=${ARBITER_TEST_JOBS:-4}
plusargs=${ARBITER_TEST_ARGS:-}

fail() {
  echo "FAIL arbiter_test: $*"
  exit 1
}

# check the tool and the sources
command -v verilator > /dev/null || fail "verilator is not on PATH"
command -v timeout > /dev/null || fail "timeout is not on PATH"
[ -f "$source" ] || fail "no arbiter source $source"
[ -f tb/fls_arbiter_tb.sv ] || fail "no bench tb/fls_arbiter_tb.sv"

# Arbiters from before the lane crossing have no multicast_group output
defines=()
if ! grep -q 'multicast_group' "$source"; then
  echo "arbiter_test: $source has no multicast request fields, the bench reads them from the grant positions"
  defines=(+define+GRANT_LANE_FIELDS)
fi

# build
mkdir -p "$out"
rm -rf "$out/obj"
build=(verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module fls_arbiter_tb
  --Mdir "$out/obj" -o fls_arbiter_tb --build-jobs "$jobs" "${defines[@]}"
  rtl/fls_pkg.sv rtl/fls_rotate_pick.sv "$source" tb/fls_arbiter_tb.sv)
echo "arbiter_test: building on $source"
echo "arbiter_test: ${build[*]}"
start=$SECONDS
"${build[@]}" > "$out/build.log" 2>&1 || {
  tail -n 20 "$out/build.log"
  fail "build failed, see $out/build.log"
}
echo "arbiter_test: built in $((SECONDS - start)) s"

# run, with a time limit above the bench's own watchdog
run=(timeout 300 "$out/obj/fls_arbiter_tb" $plusargs)
echo "arbiter_test: ${run[*]}"
start=$SECONDS
"${run[@]}" 2>&1 | tee "$out/run.log"
status=${PIPESTATUS[0]}
echo "arbiter_test: run ended with status $status after $((SECONDS - start)) s"

# Judge the bench's last line; Verilator's closing report lines begin with "- "
last=$(grep -v '^- ' "$out/run.log" | tail -n 1)
if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$out/run.log"; then
  echo "PASS arbiter_test: $source"
  exit 0
fi
grep -m 1 '^ERROR' "$out/run.log"
fail "$source, see $out/run.log"
