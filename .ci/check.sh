#!/usr/bin/env bash
# the steps of make check; each one counts, and the last line gives the tally
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass, $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL, $((SECONDS - start)) s"
  fi
}

mkdir -p build

step "sga_top function" signoff run signoff/sga_top.toml --only lock,design,bench,coverage,mutants
step "sga_channel function" signoff run signoff/sga_channel.toml --only lock,design,bench,coverage,mutants
step "flow through placement" make -f flow/flow.mk ci-flow
step "own checks on bad inputs" make -f flow/own.mk own-cases-ci

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
