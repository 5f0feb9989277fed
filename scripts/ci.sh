#!/usr/bin/env bash
# Runs every CI step, even after a failure, and prints one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
rm -f "$out"/*.status

# JOBS
# The function checks of the three levels and the layout steps run side by side. The top's mutants
# take longest, so its sign-off gets half of the jobs, the two partitions a quarter in turn, and the
# layout steps the rest, with up to three early sign-off runs at once.
jobs=${CI_JOBS:-12}
top_jobs=$(( (jobs + 1) / 2 ))
partition_jobs=$(( jobs / 4 > 0 ? jobs / 4 : 1 ))
layout_jobs=$(( jobs - top_jobs - partition_jobs > 0 ? jobs - top_jobs - partition_jobs : 1 ))
early_jobs=$(( layout_jobs > 1 ? layout_jobs - 1 : 1 ))

# Each step writes its verdict, wall seconds and processor seconds (user, system) to a status file.
step() {
  local name=$1
  shift
  local seconds
  if seconds=$( { TIMEFORMAT='%0R %0U %0S'; time "$@" > "$out/$name.log" 2>&1; } 2>&1 ); then
    echo "pass $seconds" > "$out/$name.status"
  else
    echo "FAIL $seconds" > "$out/$name.status"
  fi
}

signoff_function() {
  local level=$1
  local cores=$2
  signoff run "signoff/$level.toml" -j "$cores" --only lock,design,bench,mutants,coverage --out "build/signoff-ci/$level"
}

# FUNCTION: BENCH, MUTANTS AND COVERAGE ON THE RTL
step function-xbar signoff_function xbar "$top_jobs" &
{
  step function-slice signoff_function slice "$partition_jobs"
  step function-ingress signoff_function ingress "$partition_jobs"
} &

# LAYOUT THROUGH GLOBAL PLACEMENT
# The slice's floorplan check runs in flow-slice. The top's placement reads the routed partitions'
# views, so its floorplan check runs with the sign-off, outside CI.
step flow-slice make ci-flow
step flow-faults make ci-flow-faults
step equivalence make ci-equiv
step early make -j "$layout_jobs" ci-early EARLY_JOBS="$early_jobs"
step floorplan make check-floorplan-ingress
step floorplan-faults make check-floorplan-bad
step staggered-release make check-staggered-release check-staggered-release-bad check-late-ring-release check-late-ring-release-bad
wait

# SUMMARY
passed=0
failed=0
failures=()
for name in function-xbar function-slice function-ingress flow-slice flow-faults equivalence early floorplan floorplan-faults staggered-release; do
  verdict=FAIL
  wall=0
  user=0
  system=0
  if [ -f "$out/$name.status" ]; then
    read -r verdict wall user system < "$out/$name.status"
  fi
  echo "== $name"
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
    echo "   pass ($wall s, $((user + system)) cpu s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($wall s, $((user + system)) cpu s), last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log" | sed 's/^/   | /'
  fi
done

echo "ci: $passed passed, $failed failed"
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
