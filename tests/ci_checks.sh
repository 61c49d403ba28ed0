#!/usr/bin/env bash
# ============================================================================
# ci_checks.sh : checks run on every landing
# ============================================================================

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "==== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "==== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "==== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# Function
step model     make --no-print-directory model-test
step unit      make --no-print-directory unit
step bench     make --no-print-directory mutants

# Function of ECO 1 on the patched copy
step eco1      make --no-print-directory eco1-mutants

# Flow through placement
# Each stage fails on an unconstrained endpoint, an unmatched constraint,
# an illegal macro or an unconnected supply.
step place     make --no-print-directory place
step floorplan make --no-print-directory check-floorplan
step early     make --no-print-directory early

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
