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

# the two levels' function checks run beside each other, each in a log of its own
function_check() {
  local level="$1"
  signoff run "signoff/$level.toml" -j 4 --only lock,design,bench,coverage,mutants \
    --out "build/signoff/$level" >"build/ci_$level.log" 2>&1
  echo $? >"build/ci_$level.status"
}

function_check sga_top &
top_job=$!
function_check sga_channel &
channel_job=$!

step "flow through placement" make -f flow/flow.mk ci-flow
step "own checks on bad inputs" make -f flow/own.mk own-cases-ci
step "request queue sizing" make -f flow/own.mk own-queue-sizing
step "proofs of the surviving mutants" make -f flow/own.mk own-mutant-proofs

wait "$top_job" "$channel_job"
for level in sga_top sga_channel; do
  step "$level function" bash -c "cat build/ci_$level.log; exit \$(cat build/ci_$level.status)"
done

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
