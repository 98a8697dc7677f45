#!/usr/bin/env bash
# Full rebuild and sign-off of both levels
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${NUM_CORES:-8}
# Sign-off's parallel jobs; each job of the top's sign-off holds the whole layout.
jobs=${SIGNOFF_JOBS:-$cores}
out=build/signoff_run
failures=()

# Print the settings that each level's build below would read, and stop
if [ "${SIGNOFF_SETTINGS_ONLY:-0}" = 1 ]; then
  for level in fls_part fls; do
    make -s --no-print-directory LEVEL="$level" NUM_CORES="$cores" print-settings | sed "s/^/$level: /" || exit 1
  done
  exit 0
fi

# Run one step, keep its log and note a failure
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "signoff: $name: $*"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "signoff: $name passed in $((SECONDS - start)) s"
  else
    failures+=("$name")
    echo "signoff: $name FAILED in $((SECONDS - start)) s, last lines of $out/$name.log:"
    tail -n 15 "$out/$name.log" | sed 's/^/    /'
  fi
  grep -E '^(FAIL|OPEN|ERROR) |^SIGNOFF' "$out/$name.log" | sed 's/^/    /' || true
}

mkdir -p "$out"

# Build the partition and its views, then judge it
step build_fls_part make LEVEL=fls_part NUM_CORES="$cores" final abstract handoff
step signoff_fls_part signoff run signoff/fls_part.toml -j "$jobs"

# Build the top on the routed partition, then judge it
step build_fls make LEVEL=fls NUM_CORES="$cores" final abstract handoff
step signoff_fls signoff run signoff/fls.toml -j "$jobs"

# Run the project's own checks at both levels
step checks_fls_part bash scripts/checks.sh fls_part
step checks_fls bash scripts/checks.sh fls

echo
if [ ${#failures[@]} -gt 0 ]; then
  echo "signoff: failed steps: ${failures[*]}"
  exit 1
fi
echo "signoff: every step passed"
