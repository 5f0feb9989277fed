#!/usr/bin/env bash
# Runs every CI step, even after a failure, and prints one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log" | sed 's/^/   | /'
  fi
}

signoff_function() {
  local level=$1
  local checks=$2
  signoff run "signoff/$level.toml" -j 8 --only "$checks" --out "build/signoff-ci/$level"
}

# FUNCTION: BENCH, MUTANTS AND COVERAGE ON THE RTL
step function-xbar signoff_function xbar lock,design,bench,mutants,coverage
step function-slice signoff_function slice lock,design,bench,mutants,coverage
step function-ingress signoff_function ingress lock,design,bench,mutants,coverage

# LAYOUT THROUGH GLOBAL PLACEMENT
step flow-slice make ci-flow
step flow-faults make ci-flow-faults
step equivalence make ci-equiv
step early make ci-early
# The top's placement reads the routed partitions' views, so its floorplan check runs with the
# sign-off, outside CI.
step floorplan make check-floorplan-slice check-floorplan-ingress
step floorplan-faults make check-floorplan-bad

echo "ci: $passed passed, $failed failed"
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
