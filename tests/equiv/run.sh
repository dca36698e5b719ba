#!/bin/bash
# Equivalence of changed RTL against a previous revision

set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)

# Compare with the revision before the registered FIFO valid flag and the reservation sums
revision=${1:-f9246a2}
work=${EQUIV_DIR:-$root/build/equiv}
mkdir -p "$work"

# Stage the sources beside each proof
stage() {
  local name=$1 module=$2 file=$3
  mkdir -p "$work/$name"
  git -C "$root" show "$revision:$file" | sed "s/^module $module\\b/module ${module}_ref/" > "$work/$name/${module}_ref.sv"
  cp "$root"/rtl/rda_pkg.sv "$root"/rtl/lib/rda_sync.sv "$root"/rtl/lib/rda_sync_bus.sv "$root/$file" \
     "$root"/tests/equiv/"$name"* "$work/$name/"
}

status=0

# Run one proof and report its verdict
prove() {
  local name=$1
  echo "equiv: $name against $revision"
  if (cd "$work/$name" && sby -f "$name.sby" -d run > sby.log 2>&1); then
    echo "equiv: $name PASS"
  else
    echo "equiv: $name FAIL (see $work/$name/run/logfile.txt)"
    status=1
  fi
}

stage fifo rda_async_fifo rtl/top/rda_async_fifo.sv
prove fifo

stage seq rda_sequencer rtl/top/rda_sequencer.sv
prove seq

exit $status
