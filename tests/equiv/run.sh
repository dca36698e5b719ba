#!/bin/bash
# Equivalence of the input FIFO's read word

set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)

# Compare with 52cb0e5, the RTL routed in tq-16, whose array input takes the FIFO's zeroed read word
revision=52cb0e5
work=${EQUIV_DIR:-$root/build/equiv}/fifo_io
mutant=${EQUIV_MUTANT:-}

# Give each mutant of the work tree's FIFO as a substitution
# addr_hold leaves rd_addr in place on a pop, word_next reads the entry after the head into rd_word,
# and clear_kept keeps rd_addr through rd_clr. Each must make the proof fail.
declare -A mutants=(
  [addr_hold]='s/rd_addr <= rd_addr \+ 1.b1;/rd_addr <= rd_addr;/'
  [word_next]='s/assign rd_word = storage\[rd_addr\];/assign rd_word = storage[rd_bin_next[ADDR_W-1:0]];/'
  [clear_kept]="s/(if \\(rd_clr\\) begin\\s+rd_addr <= )'0;/\$1rd_addr;/"
)

if ! command -v sby > /dev/null; then
  echo "equiv: FAIL, sby is not installed"
  exit 1
fi

# Stage the work tree's sources and the previous revision's beside the miter
echo "equiv: staging the input FIFO and array input of $revision (tests/equiv/ref) and of the work tree in $work"
rm -rf "$work"
mkdir -p "$work"
for module in rda_async_fifo rda_io_unit; do
  if ! cp "$root/tests/equiv/ref/${module}_ref.sv" "$work/"; then
    echo "equiv: FAIL, the reference copy of $module is missing (tests/equiv/make_ref.sh writes it)"
    exit 1
  fi
done
cp "$root"/rtl/rda_pkg.sv "$root"/rtl/lib/rda_sync.sv "$root"/rtl/lib/rda_sync_bus.sv "$root"/rtl/top/rda_tree_adder.sv \
   "$root"/rtl/top/rda_async_fifo.sv "$root"/rtl/top/rda_io_unit.sv "$root"/tests/equiv/fifo_io* "$work/"

# Apply the mutant, if one is asked for
if [ -n "$mutant" ]; then
  if [ -z "${mutants[$mutant]:-}" ]; then
    echo "equiv: FAIL, no mutant $mutant (known: ${!mutants[*]})"
    exit 1
  fi
  perl -0pi -e "${mutants[$mutant]}" "$work/rda_async_fifo.sv"
  if cmp -s "$root/rtl/top/rda_async_fifo.sv" "$work/rda_async_fifo.sv"; then
    echo "equiv: FAIL, mutant $mutant does not apply to the FIFO"
    exit 1
  fi
  echo "equiv: mutant $mutant applied to the staged FIFO:"
  diff "$root/rtl/top/rda_async_fifo.sv" "$work/rda_async_fifo.sv" | sed 's/^/    /' || true
fi

# Run one task of the proof and accept nothing but a pass
status=0
check() {
  local task=$1 start=$SECONDS code=0 verdict
  echo "equiv: $task, work tree against $revision${mutant:+ with mutant $mutant}"
  (cd "$work" && sby -f fifo_io.sby "$task" > "$task.log" 2>&1) || code=$?
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$work/fifo_io_$task/logfile.txt" 2>/dev/null | tail -n 1 || true)
  echo "equiv: $task returned $code with ${verdict:-no verdict} after $((SECONDS - start)) s"
  if [ "$code" -eq 0 ] && [ "$verdict" = PASS ] && [ -f "$work/fifo_io_$task/PASS" ]; then
    echo "equiv: $task PASS"
    return 0
  fi
  grep -h 'summary: *failed assertion\|ERROR' "$work/fifo_io_$task/logfile.txt" "$work/$task.log" 2>/dev/null | sort -u | head -n 12 | sed 's/^/    /' || true
  echo "equiv: $task FAIL (see $work/fifo_io_$task/logfile.txt)"
  status=1
}

# Prove by k-induction, and show a mutant's trace by a bounded check
check prove
if [ -n "$mutant" ]; then
  check bmc
fi

echo "equiv: fifo_io $([ "$status" -eq 0 ] && echo PASS || echo FAIL)${mutant:+ with mutant $mutant}"
exit $status
