#!/usr/bin/env bash
# Directed cases for the request queue's fill assertion: builds tests/cases/voq_fill with
# Verilator and runs one case from an all-ones start. Passes only when the case ends with
# its closing line and no assertion fired. Usage: voq_fill.sh CASE BUILD_DIR
set -uo pipefail
case_name=$1
build=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$build"
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
    --Mdir "$build/obj" --top-module sga_voq_fill_tb -o voq_fill \
    "$root/tests/cases/voq_fill/sg13g2_slgcp_1.sv" "$root/rtl/sga_clock_gate.sv" "$root/rtl/sga_voq.sv" \
    "$root/tests/cases/voq_fill/sga_voq_fill_tb.sv" >"$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "FAIL voq_fill $case_name: build failed"
  exit 2
fi
"$build/obj/voq_fill" +verilator+rand+reset+1 +case="$case_name" >"$build/$case_name.log" 2>&1
status=$?
cat "$build/$case_name.log"
if [ $status -eq 0 ] && grep -q "^VOQ CASE END $case_name" "$build/$case_name.log" \
    && ! grep -q "Assertion failed" "$build/$case_name.log"; then
  echo "PASS voq_fill $case_name"
  exit 0
fi
echo "FAIL voq_fill $case_name: exit $status"
exit 1
