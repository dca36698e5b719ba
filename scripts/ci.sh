#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

# Run one make target into its own log
step() {
  local target=$1
  local start=$SECONDS
  if make --no-print-directory "$target" >"$logs/$target.log" 2>&1; then
    echo "ci: PASS $target ($((SECONDS - start)) s)"
    return 0
  fi
  echo "ci: FAIL $target ($((SECONDS - start)) s), last lines of $logs/$target.log:"
  tail -n 25 "$logs/$target.log" | sed 's/^/    /'
  return 1
}

# Record the outcome of a finished step
tally() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$1")
  fi
}

# Check the model and the cases first
for target in model-check cases-check lint rtl-equiv fourstate own-checks-rtl adc-views-check; do
  step "$target"
  tally "$target" $?
done

# Run the slow steps side by side, four cores each
# The top's synthesis needs the placed cluster's abstract, so the flow steps run in one stream.
flow_stream() {
  step cluster-place || return 1
  step top-synth
}
step bench &
bench_pid=$!
step bench-cluster &
cluster_bench_pid=$!
flow_stream &
flow_pid=$!
wait "$bench_pid"
tally bench $?
wait "$cluster_bench_pid"
tally bench-cluster $?
wait "$flow_pid"
tally flow $?

# Check the placed cluster and the constraints of both levels
for target in floorplan-check scan-shift-cluster-placed early-cluster early-top; do
  step "$target"
  tally "$target" $?
done

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
