#!/usr/bin/env bash
# Test of make signoff's content stamps (flow/stage.sh run): a stage runs once, is taken as
# it stands while its key and files are unchanged, runs again when a file's content or the
# key changes but not when only a file's date does, and leaves no stamp when it fails.
# Usage: stage_stamps.sh BUILD_DIR
set -uo pipefail
build=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
rm -rf "$build"
mkdir -p "$build"
stamp=$build/stage.stamp
input=$build/input.txt
log=$build/runs.log
echo one >"$input"
stage() { bash "$root/flow/stage.sh" run "$stamp" "$1" "$input" -- bash -c "echo $2 >>'$log'; $3"; }
failures=0
expect_runs() {
  local want=$1 what=$2
  local have
  have=$(wc -l <"$log" 2>/dev/null || echo 0)
  if [ "$have" -ne "$want" ]; then
    echo "stage stamps: $what: $have runs, $want expected"
    failures=$((failures + 1))
  fi
}
stage key a true >/dev/null
expect_runs 1 "first run"
stage key b true >/dev/null
expect_runs 1 "unchanged inputs"
touch -d 2001-01-01 "$input"
stage key c true >/dev/null
expect_runs 1 "only the date changed"
echo two >"$input"
stage key d true >/dev/null
expect_runs 2 "content changed"
stage other e true >/dev/null
expect_runs 3 "key changed"
stage failing f false >/dev/null
if [ -e "$stamp" ]; then
  echo "stage stamps: a failed stage left a stamp"
  failures=$((failures + 1))
fi
stage failing g true >/dev/null
expect_runs 5 "after a failure"
if [ "$failures" -eq 0 ]; then
  echo "PASS stage stamps"
  exit 0
fi
echo "FAIL stage stamps: $failures"
exit 1
