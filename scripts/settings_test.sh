#!/usr/bin/env bash
# Each level's build under 'make signoff' reads that level's own settings
# The top level make exports the settings of its default level, the partition, and 'make signoff'
# runs make for both levels from a script. The test compares the settings that each of those
# builds would read (make signoff SIGNOFF_SETTINGS_ONLY=1) with those of make started for the level
# in an empty environment. It then runs the same comparison with the signoff target's clearing of
# the environment taken out (CLEAN_ENV=), where the top's build reads the partition's settings,
# and fails unless that comparison fails, so that it is seen to catch the fault.
set -uo pipefail
cd "$(dirname "$0")/.."

tmp=$(mktemp -d)
trap 'rm -rf "$tmp"' EXIT
clean_env=(env -i PATH="$PATH" HOME="${HOME:-/tmp}")

for level in fls_part fls; do
  "${clean_env[@]}" make -s --no-print-directory LEVEL="$level" NUM_CORES=8 print-settings \
    | sed "s/^/$level: /" >> "$tmp/reference" || { echo "settings_test: make print-settings failed for $level"; exit 1; }
done
for level in fls_part fls; do
  n=$(grep -c "^$level: " "$tmp/reference")
  [ "$n" -ge 50 ] || { echo "settings_test: only $n settings printed for $level"; exit 1; }
done
grep -qx 'fls: SDC_FILE=sdc/fls_func.sdc' "$tmp/reference" \
  || { echo "settings_test: the top's reference settings lack SDC_FILE=sdc/fls_func.sdc"; exit 1; }

# The settings that make signoff's builds read
"${clean_env[@]}" make -s --no-print-directory signoff SIGNOFF_SETTINGS_ONLY=1 NUM_CORES=8 > "$tmp/signoff" \
  || { echo "settings_test: make signoff SIGNOFF_SETTINGS_ONLY=1 failed"; exit 1; }
if ! diff "$tmp/reference" "$tmp/signoff" > "$tmp/diff"; then
  echo "settings_test: FAIL, the builds under make signoff read other settings:"
  head -n 20 "$tmp/diff"
  exit 1
fi
echo "settings_test: make signoff's builds read each level's own settings ($(wc -l < "$tmp/reference") lines)"

# The same comparison without the clearing must fail
"${clean_env[@]}" make -s --no-print-directory signoff SIGNOFF_SETTINGS_ONLY=1 NUM_CORES=8 CLEAN_ENV= \
  > "$tmp/leak" || { echo "settings_test: make signoff without the clearing failed to run"; exit 1; }
if diff -q "$tmp/reference" "$tmp/leak" > /dev/null; then
  echo "settings_test: FAIL, the comparison did not catch a build that inherits the other level's settings"
  exit 1
fi
leaked=$(diff "$tmp/reference" "$tmp/leak" | grep -c '^>')
grep -qx 'fls: SDC_FILE=sdc/fls_part_func.sdc' "$tmp/leak" \
  || { echo "settings_test: FAIL, without the clearing the top did not take the partition's SDC_FILE"; exit 1; }
echo "settings_test: without the clearing $leaked settings differ, the top's SDC_FILE among them, as expected"
echo "settings_test: PASS"
