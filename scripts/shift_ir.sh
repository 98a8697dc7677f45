#!/usr/bin/env bash
# Static IR drop in shift
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/shift_ir

usage() {
  echo "usage: scripts/shift_ir.sh [--scope PATH] [--spef FILE] [--sources FILE] [--block NAME=MW|NAME=RESULTS]..."
  echo "         [--out DIR] DATABASE ACTIVITY"
  echo "       scripts/shift_ir.sh --self-test [--scope PATH] PARTITION_DATABASE ACTIVITY"
  exit 2
}

fail() {
  echo "FAIL shift_ir: $*"
  exit 1
}

# Read the options
scope=tb/dut
spef=
sources=
blocks=()
out=
self_test=0
positional=()
while [ $# -gt 0 ]; do
  case $1 in
    --scope) scope=${2:?}; shift 2 ;;
    --spef) spef=${2:?}; shift 2 ;;
    --sources) sources=${2:?}; shift 2 ;;
    --block) blocks+=("${2:?}"); shift 2 ;;
    --out) out=${2:?}; shift 2 ;;
    --self-test) self_test=1; shift ;;
    -h|--help) usage ;;
    -*) echo "shift_ir: unknown option $1"; usage ;;
    *) positional+=("$1"); shift ;;
  esac
done
[ ${#positional[@]} -eq 2 ] || usage
database=${positional[0]}
activity=${positional[1]}

# Run one analysis
# A hung solver must fail, so each run has a time-out.
analyse() {
  local database=$1 activity=$2 sources=$3 out=$4
  local start=$SECONDS
  command -v openroad > /dev/null || fail "openroad is not on PATH"
  mkdir -p "$out" || fail "cannot create $out"
  echo "shift_ir: $database with $activity, results in $out"
  SHIFT_IR_DATABASE=$database SHIFT_IR_ACTIVITY=$activity SHIFT_IR_SCOPE=$scope \
    SHIFT_IR_SPEF=$spef SHIFT_IR_SOURCES=$sources SHIFT_IR_BLOCKS="${blocks[*]}" SHIFT_IR_OUT=$out \
    FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
    timeout 3600 openroad -no_init -exit -threads 4 scripts/shift_ir.tcl 2>&1 \
    | grep --line-buffered -v -E '^(OpenROAD [0-9]|Features included|This program is licensed|Components of this)' \
    | tee "$out/shift_ir.log"
  local status=${PIPESTATUS[0]}
  echo "shift_ir: finished with status $status in $((SECONDS - start)) s"
  if [ "$status" -eq 0 ] && ! grep -q '^PASS shift_ir' "$out/shift_ir.log"; then
    echo "FAIL shift_ir: openroad ended without a verdict"
    return 1
  fi
  return "$status"
}

if [ "$self_test" -eq 0 ]; then
  if [ -z "$out" ]; then
    folder=$(basename "$(dirname "$(realpath -m "$database")")")
    out=/var/cache/quthing-fls/shift_ir/${folder#/}_$(basename "$database" .odb)
  fi
  analyse "$database" "$activity" "$sources" "$out"
  exit $?
fi

# Expect a case to fail with its own message
passed=0
failed=0
expect_failure() {
  local name=$1 expected=$2
  shift 2
  echo "shift_ir self-test: case $name must fail with '$expected'"
  local log=/var/cache/quthing-fls/shift_ir/self_test/$name/shift_ir.log
  if analyse "$@" /var/cache/quthing-fls/shift_ir/self_test/$name; then
    echo "shift_ir self-test: case $name passed on a bad input"
    failed=$((failed + 1))
  elif grep -q "^FAIL shift_ir: .*$expected" "$log"; then
    echo "shift_ir self-test: case $name failed as it must"
    passed=$((passed + 1))
  else
    echo "shift_ir self-test: case $name failed for another reason"
    failed=$((failed + 1))
  fi
}

# Run the bad cases on the partition
[ -f "$database" ] || fail "cannot read database $database"
expect_failure missing_activity "cannot read activity file" "$database" "$cases/missing.vcd" ""
expect_failure no_vss_sources "lists no feed points for VSS" "$database" "$activity" "$cases/no_vss_sources.toml"
expect_failure corner_sources "over its share" "$database" "$activity" "$cases/corner_sources.toml"
echo "shift_ir self-test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
