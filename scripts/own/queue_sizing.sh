#!/usr/bin/env bash
# Request queue sizing: builds the top testbench with SGA_QUEUE_SIZING, which reads each
# channel's credits in use and request queue entries inside the design, and runs the workload
# and the runs of heavy traffic of design.json. Each run prints its peaks as FIGURE lines and
# fails when REQ_QUEUE_DEPTH is deeper than both its peak of credits in use and 8. Sign-off's
# runs build without the define, since they see the block from its pins alone.
# Usage: queue_sizing.sh BUILD_DIR [ROOT]
set -uo pipefail
build=$1
root=${2:-$(cd "$(dirname "$0")/../.." && pwd)}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
mapfile -t sources < <(cd "$root" && python3 -c \
  "import json; d = json.load(open('design.json')); print('\n'.join(d['files'] + d['bench']['files']))")

if ! (cd "$root" && verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -DFUNCTIONAL \
    -DSGA_QUEUE_SIZING --timescale 1ns/1ps --x-initial unique --Mdir "$build/obj" --top-module sga_top_tb \
    -o queue_sizing "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v" tests/cases/voq_fill/sg13g2_slgcp_1.sv "${sources[@]}") \
    >"$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "FAIL queue_sizing: build failed"
  exit 2
fi

# the sustained workload, then the runs that hold the most requests in flight
runs=("+test=workload" "+test=writes +seed=4" "+test=soak +seed=1" "+test=soak +seed=2" "+test=dma +seed=6")
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' '_')
  (cd "$root" && "$build/obj/queue_sizing" +verilator+seed+1 $run +period_ns=8.7) >"$build/$name.log" 2>&1
  status=$?
  echo "$run"
  grep -E "^FIGURE req_|^BENCH FAIL.*REQ_QUEUE_DEPTH" "$build/$name.log" | sed 's/^/  /'
  if [ $status -ne 0 ] || [ "$(grep -v '^- ' "$build/$name.log" | grep -v '^$' | tail -n 1)" != "BENCH PASS" ]; then
    echo "  run failed: $(grep -m 1 -E 'BENCH FAIL|%Error' "$build/$name.log")"
    failed=$((failed + 1))
  fi
done

most=$(cat "$build"/*.log | awk '$1 == "FIGURE" && $2 == "req_credits_peak" && $3 > m { m = $3 } END { print m + 0 }')
entries=$(cat "$build"/*.log | awk '$1 == "FIGURE" && $2 == "req_queue_entries_peak" && $3 > m { m = $3 } END { print m + 0 }')
echo "FIGURE req_credits_peak $most"
echo "FIGURE req_queue_entries_peak $entries"
if [ $failed -eq 0 ]; then
  echo "PASS queue_sizing: ${#runs[@]} runs"
  exit 0
fi
echo "FAIL queue_sizing: $failed of ${#runs[@]} runs failed"
exit 1
