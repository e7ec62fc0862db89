#!/bin/bash
# Landing checks: model, lock, design, bench and mutants with the current
# release's 160 MHz configuration, the flow through placement with its
# checks and the early sign-off run on release 1.3's layout (variant base),
# and the planted faults of the margin check. The one layout's placement
# misses the floorplan check's utilization (54.9% against 52 +- 2, an open
# item of release 1.5), so it is not CI's flow.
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
  local config=$2
  shift 2
  signoff run $config "$@" 2>&1 | tee "$log"
  local code=${PIPESTATUS[0]}
  local verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -1)
  [ "$code" -eq 0 ] && [[ "$verdict" =~ ^SIGNOFF\ (PASS|OPEN|PARTIAL) ]]
}

step model python3 model/test_model.py
step function signoff_step function signoff/porthole_rx_dual_160.toml --only lock,design,bench,coverage,mutants
step flow make ci-flow
step early signoff_step early signoff/porthole_rx.toml --early build/orfs/results/ihp-sg13g2/porthole_rx/base/3_place.odb
step floorplan-fault make check-floorplan-fault
step margin-fault make check-margin-faults

echo
for name in "${names[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
