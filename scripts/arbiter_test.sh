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
[ -f "$source" ] || fail "no arbiter source $source"
[ -f tb/fls_arbiter_tb.sv ] || fail "no bench tb/fls_arbiter_tb.sv"

# build
mkdir -p "$out"
rm -rf "$out/obj"
build=(verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module fls_arbiter_tb
  --Mdir "$out/obj" -o fls_arbiter_tb --build-jobs "$jobs"
  rtl/fls_pkg.sv rtl/fls_rotate_pick.sv "$source" tb/fls_arbiter_tb.sv)
echo "arbiter_test: building on $source"
echo "arbiter_test: ${build[*]}"
"${build[@]}" > "$out/build.log" 2>&1 || {
  tail -n 20 "$out/build.log"
  fail "build failed, see $out/build.log"
}

# run, with a time limit above the bench's own watchdog
run=(timeout 300 "$out/obj/fls_arbiter_tb" $plusargs)
echo "arbiter_test: ${run[*]}"
start=$SECONDS
"${run[@]}" 2>&1 | tee "$out/run.log"
status=${PIPESTATUS[0]}
echo "arbiter_test: run ended with status $status after $((SECONDS - start)) s"

# judge the last line
last=$(tail -n 1 "$out/run.log")
if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$out/run.log"; then
  echo "PASS arbiter_test: $source"
  exit 0
fi
grep -m 1 '^ERROR' "$out/run.log"
fail "$source, see $out/run.log"
