#!/bin/bash
# Landing checks: model, lock, design, bench and mutants, the flow through
# placement with its checks, and the early sign-off run on the placed design.
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
export TERM=${TERM:-xterm}
mkdir -p build

passed=0
failed=0
names=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$(date +%s)
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "=== $name FAILED in $(( $(date +%s) - start )) s"
  fi
}

# A sign-off run passes when its verdict is PASS, OPEN (every miss listed)
# or PARTIAL (only some checks asked for); anything else fails.
signoff_step() {
  local log=build/ci_$1.log
  shift
  signoff run signoff/porthole_rx.toml "$@" 2>&1 | tee "$log"
  local code=${PIPESTATUS[0]}
  local verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -1)
  [ "$code" -eq 0 ] && [[ "$verdict" =~ ^SIGNOFF\ (PASS|OPEN|PARTIAL) ]]
}

step model python3 model/test_model.py
step function signoff_step function --only lock,design,bench,coverage,mutants
step flow make ci-flow
step early signoff_step early --early build/orfs/results/ihp-sg13g2/porthole_rx/base/3_place.odb
step floorplan-fault make check-floorplan-fault

echo
for name in "${names[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
