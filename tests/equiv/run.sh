#!/bin/bash
# Equivalence proofs of RTL changed for timing, against the revision last routed
#   fifo_io  the input FIFO (read word, registered pointer conversion, registered valid) and the
#            array input, against commit 52cb0e5 (tq-16)
#   regbank  the register bank's registered load select, against commit dca9d63 (tq-19)
#   seq      the sequencer's counter enables and room compare, against commit 882ca15 (tq-21)
# EQUIV_PROOF picks one proof (default all); EQUIV_MUTANT applies a named mutant to that proof's
# work-tree module, and the proof must then fail.

set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
base=${EQUIV_DIR:-$root/build/equiv}
mutant=${EQUIV_MUTANT:-}
proofs=${EQUIV_PROOF:-fifo_io regbank seq}

# Each mutant, as a substitution on one staged module
# addr_hold leaves rd_addr in place on a pop, word_next reads the entry after the head into rd_word,
# clear_kept keeps rd_addr through rd_clr, bin_lag converts the write pointer a cycle late,
# valid_hold registers the valid flag as if no word were popped;
# load_running takes a bus load word while the sequencer runs, load_word_1c decodes the load
# request at the load-control word;
# slack_sign ignores the sign of the input FIFO's room, reset_kept keeps the counters through a
# synchronous reset, start_count keeps the loop counts through a start.
declare -A mutants=(
  [addr_hold]='s/rd_addr <= rd_addr \+ 1.b1;/rd_addr <= rd_addr;/'
  [word_next]='s/assign rd_word = storage\[rd_addr\];/assign rd_word = storage[rd_bin_next[ADDR_W-1:0]];/'
  [clear_kept]="s/(if \\(rd_clr\\) begin\\s+rd_addr <= )'0;/\$1rd_addr;/"
  [bin_lag]='s/assign wr_bin_late_next = gray_to_bin\(wr_gray_synced\);/assign wr_bin_late_next = gray_to_bin(wr_gray_late);/'
  [valid_hold]='s/rd_nonempty_q <= wr_bin_late_next != rd_bin_next;/rd_nonempty_q <= wr_bin_late_next != rd_bin;/'
  [load_running]='s/(assign bus_load = bank_state == BANK_DECODE && req_load_word) && stopped;/$1;/'
  [load_word_1c]="s/rb_addr\\[7:2\\] == 6'h1D;/rb_addr[7:2] == 6'h1C;/"
  [slack_sign]='s/assign room = !in_slack\[5\] && /assign room = /'
  [reset_kept]='s/assign counter_write = core_srst \|\| /assign counter_write = /'
  [start_count]='s/next_iteration & \{48\{!core_srst && !start_accepted\}\}/next_iteration \& {48{!core_srst}}/'
)
declare -A mutant_file=(
  [addr_hold]=rda_async_fifo [word_next]=rda_async_fifo [clear_kept]=rda_async_fifo [bin_lag]=rda_async_fifo [valid_hold]=rda_async_fifo
  [load_running]=rda_regbank [load_word_1c]=rda_regbank
  [slack_sign]=rda_sequencer [reset_kept]=rda_sequencer [start_count]=rda_sequencer
)
declare -A proof_revision=([fifo_io]=52cb0e5 [regbank]=dca9d63 [seq]=882ca15)
declare -A proof_refs=([fifo_io]="rda_async_fifo rda_io_unit" [regbank]="rda_regbank" [seq]="rda_sequencer")
declare -A proof_sources=(
  [fifo_io]="rtl/rda_pkg.sv rtl/lib/rda_sync.sv rtl/lib/rda_sync_bus.sv rtl/top/rda_tree_adder.sv rtl/top/rda_async_fifo.sv rtl/top/rda_io_unit.sv tests/equiv/fifo_io.sby tests/equiv/fifo_io_miter.sv"
  [regbank]="rtl/rda_pkg.sv rtl/lib/rda_clock_gate.sv rtl/top/rda_regbank.sv tests/equiv/clock_gate_model.sv tests/equiv/regbank.sby tests/equiv/regbank_miter.sv"
  [seq]="rtl/rda_pkg.sv rtl/lib/rda_sram_256x32.sv rtl/top/rda_sequencer.sv tests/equiv/sram_256x32_model.sv tests/equiv/seq.sby tests/equiv/seq_miter.sv"
)

if ! command -v sby > /dev/null; then
  echo "equiv: FAIL, sby is not installed"
  exit 1
fi
if [ -n "$mutant" ] && [ -z "${mutants[$mutant]:-}" ]; then
  echo "equiv: FAIL, no mutant $mutant (known: ${!mutants[*]})"
  exit 1
fi

status=0

# Run one task of one proof and accept nothing but a pass
check() {
  local proof=$1 task=$2 work=$3 start=$SECONDS code=0 verdict
  echo "equiv: $proof $task, work tree against ${proof_revision[$proof]}${mutant:+ with mutant $mutant}"
  (cd "$work" && sby -f "$proof.sby" "$task" > "$task.log" 2>&1) || code=$?
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$work/${proof}_$task/logfile.txt" 2>/dev/null | tail -n 1 || true)
  echo "equiv: $proof $task returned $code with ${verdict:-no verdict} after $((SECONDS - start)) s"
  if [ "$code" -eq 0 ] && [ "$verdict" = PASS ] && [ -f "$work/${proof}_$task/PASS" ]; then
    echo "equiv: $proof $task PASS"
    return 0
  fi
  grep -h 'summary: *failed assertion\|ERROR' "$work/${proof}_$task/logfile.txt" "$work/$task.log" 2>/dev/null | sort -u | head -n 12 | sed 's/^/    /' || true
  echo "equiv: $proof $task FAIL (see $work/${proof}_$task/logfile.txt)"
  status=1
}

for proof in $proofs; do
  if [ -z "${proof_revision[$proof]:-}" ]; then
    echo "equiv: FAIL, no proof $proof (known: ${!proof_revision[*]})"
    exit 1
  fi
  # A mutant belongs to one proof; the other proofs are not run with it
  if [ -n "$mutant" ] && ! grep -qw "${mutant_file[$mutant]}" <<< "${proof_refs[$proof]}"; then
    continue
  fi
  work=$base/$proof

  # Stage the work tree's sources and the previous revision's beside the miter
  echo "equiv: staging $proof of ${proof_revision[$proof]} (tests/equiv/ref) and of the work tree in $work"
  rm -rf "$work"
  mkdir -p "$work"
  for module in ${proof_refs[$proof]}; do
    if ! cp "$root/tests/equiv/ref/${module}_ref.sv" "$work/"; then
      echo "equiv: FAIL, the reference copy of $module is missing (tests/equiv/make_ref.sh writes it)"
      exit 1
    fi
  done
  for source in ${proof_sources[$proof]}; do
    cp "$root/$source" "$work/"
  done

  # Apply the mutant, if one is asked for
  if [ -n "$mutant" ]; then
    file=${mutant_file[$mutant]}.sv
    perl -0pi -e "${mutants[$mutant]}" "$work/$file"
    if cmp -s "$root/rtl/top/$file" "$work/$file"; then
      echo "equiv: FAIL, mutant $mutant does not apply to $file"
      exit 1
    fi
    echo "equiv: mutant $mutant applied to the staged $file:"
    diff "$root/rtl/top/$file" "$work/$file" | sed 's/^/    /' || true
  fi

  # Prove by k-induction, and show a mutant's trace by a bounded check
  check "$proof" prove "$work"
  if [ -n "$mutant" ]; then
    check "$proof" bmc "$work"
  fi
done

echo "equiv: $proofs $([ "$status" -eq 0 ] && echo PASS || echo FAIL)${mutant:+ with mutant $mutant}"
exit $status
