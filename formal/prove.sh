#!/usr/bin/env bash
# Mutant equivalence proofs
set -uo pipefail
cd "$(dirname "$0")/.."

out=${FORMAL_OUT:-build/formal}
limit=${FORMAL_SECONDS:-120}
passed=0
failed=0

fail() {
  echo "FAIL formal: $*"
  exit 1
}

# check the tools
for tool in yosys sby yosys-smtbmc yices-smt2 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done

# Copy one RTL file with one line replaced, and rename its module unless the
# last argument is "keep". The line must read exactly as given, so an edit of
# the RTL stops the proof instead of proving a stale mutant.
mutate() {
  local source=$1 line=$2 old=$3 new=$4 target=$5 name=${6:-rename}
  local found changed
  found=$(sed -n "${line}p" "$source")
  if [ "$found" != "$old" ]; then
    echo "line $line of $source reads '$found', not '$old'"
    return 1
  fi
  awk -v line="$line" -v new="$new" 'NR == line { print new; next } { print }' "$source" > "$target"
  changed=1
  if [ "$name" = rename ]; then
    sed -i -E 's/^module ([a-z_]+)$/module \1_mutant/' "$target"
    grep -q '^module [a-z_]*_mutant$' "$target" || { echo "no module renamed in $target"; return 1; }
    changed=2
  fi
  [ "$(diff "$source" "$target" | grep -c '^>')" = "$changed" ] \
    || { echo "$target differs from $source in other lines"; return 1; }
}

# Prove that a queue mutant shows a reader the same as the original
queue_proof() {
  local name=$1 proof=$2 folder=$3
  echo "formal: $name: proving formal/$proof.sby"
  (cd formal && FORMAL_MUTANT=$folder/mutant.sv timeout "$limit" \
    sby -f -d "$folder/$proof" "$proof.sby") > "$folder/$proof.log" 2>&1
  local status=$?
  grep -E 'summary: (engine|  failed)|DONE' "$folder/$proof.log" | sed 's/^.*\] /    /'
  [ $status -eq 124 ] && echo "formal: $name: stopped after $limit s"
  [ $status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' "$folder/$proof.log"
}

# Prove that a reader ignores the data of empty entries
reads_proof() {
  local name=$1 proof=$2 source=$3 folder=$4
  echo "formal: $name: proving formal/$proof.ys on $source"
  timeout "$limit" yosys -q -l "$folder/$proof.log" -p "read_slang -D SYNTHESIS \
    rtl/fls_pkg.sv rtl/fls_rotate_pick.sv $source formal/$proof.sv \
    --top ${proof%_reads}_gold --top ${proof%_reads}_gate; script formal/$proof.ys" \
    > /dev/null 2>&1
  local status=$?
  grep -E 'Found [0-9]+ \$equiv cells|are proven|successfully proven|ERROR' "$folder/$proof.log" \
    | sed 's/^ */    /'
  [ $status -eq 124 ] && echo "formal: $name: stopped after $limit s"
  [ $status -eq 0 ]
}

# Run one named check. The mutants are the survivors of the current sign-off
# draw. A check named control_* runs a change that a port can show, so it must
# fail.
fifo=rtl/fls_intake_fifo.sv
check() {
  local name=$1 folder=$2
  case $name in
    fls_part_93)
      # '!pop' stuck at 1 where k is 2, in g_intake[7].u_fifo of the partition
      mutate $fifo 41 "      end else if (push && !pop && count == COUNT_W'(k)) begin" \
        "      end else if (push && (k == 2 || !pop) && count == COUNT_W'(k)) begin" \
        "$folder/mutant.sv" \
        && queue_proof "$name" fls_intake_pair "$folder" \
        && reads_proof "$name" fls_arbiter_reads rtl/fls_arbiter.sv "$folder" ;;
    control_intake)
      # 'pop' stuck at 1 where k is 1 overwrites a live entry
      mutate $fifo 39 "      if (push && pop && count == COUNT_W'(k + 1)) begin" \
        "      if (push && (k == 1 || pop) && count == COUNT_W'(k + 1)) begin" \
        "$folder/mutant.sv" \
        && queue_proof "$name" fls_intake_pair "$folder" ;;
    control_lane)
      # the spill shift stuck at 0 for slot 8 keeps a live entry
      mutate rtl/fls_mc_lane.sv 158 "      end else if (leave && slot < SPILL_SLOTS - 1) begin" \
        "      end else if (leave && slot < SPILL_SLOTS - 1 && slot != 8) begin" \
        "$folder/mutant.sv" \
        && queue_proof "$name" fls_mc_lane_pair "$folder" ;;
    control_arbiter)
      # the first search also takes empty heads
      mutate rtl/fls_arbiter.sv 100 \
        "  assign request_first = head_valid & ((head_multicast & {PART_LINKS{lane_any}})" \
        "  assign request_first = ((head_multicast & {PART_LINKS{lane_any}})" \
        "$folder/reader.sv" keep \
        && reads_proof "$name" fls_arbiter_reads "$folder/reader.sv" "$folder" ;;
    control_scheduler)
      # an empty head can hit an open row
      mutate rtl/fls_mc_scheduler.sv 65 \
        "      assign hit[lane][macro] = head_valid[lane][macro] & same_row[lane][macro] & ~blocked[macro];" \
        "      assign hit[lane][macro] = same_row[lane][macro] & ~blocked[macro];" \
        "$folder/reader.sv" keep \
        && reads_proof "$name" fls_mc_scheduler_reads "$folder/reader.sv" "$folder" ;;
    *)
      echo "no check named $name"
      return 1 ;;
  esac
}

# run each check
names=("$@")
[ ${#names[@]} -gt 0 ] || names=(fls_part_93)
for name in "${names[@]}"; do
  folder=$out/$name
  rm -rf "$folder"
  mkdir -p "$folder" || fail "cannot create $folder"
  folder=$(realpath "$folder")
  start=$SECONDS
  if check "$name" "$folder"; then
    echo "PASS $name in $((SECONDS - start)) s"
    passed=$((passed + 1))
  else
    echo "FAIL $name in $((SECONDS - start)) s, logs in $folder"
    failed=$((failed + 1))
  fi
done

echo "formal: $passed passed, $failed failed"
[ $failed -eq 0 ]
