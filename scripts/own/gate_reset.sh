#!/usr/bin/env bash
# Reset behind a clock gate from a random start, with the reset low from time zero and no
# falling edge: builds tests/cases/gate_reset with Verilator and runs one case from eight
# random starts. Usage: gate_reset.sh CASE BUILD_DIR [RTL_DIR]
set -uo pipefail
case_name=$1
build=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${3:-$root/rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
if ! verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style --x-initial unique -DFUNCTIONAL \
    --Mdir "$build/obj" --top-module sga_gate_reset_tb -o gate_reset \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$root/tests/cases/voq_fill/sg13g2_slgcp_1.sv" "$rtl/sga_pkg.sv" "$rtl/sga_clock_gate.sv" \
    "$rtl/sga_sram_512x64.sv" "$rtl/sga_merge_slice.sv" "$rtl/sga_req_queue.sv" "$rtl/sga_channel.sv" \
    "$rtl/sga_bist_port.sv" "$root/tests/cases/gate_reset/sga_gate_reset_tb.sv" >"$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "FAIL gate_reset $case_name: build failed"
  exit 2
fi

failed=0
: >"$build/$case_name.log"
for seed in 1 2 3 4 5 6 7 8; do
  "$build/obj/gate_reset" +verilator+rand+reset+2 +verilator+seed+$seed +case="$case_name" >"$build/$case_name.$seed.log" 2>&1
  status=$?
  sed "s/^/seed $seed: /" "$build/$case_name.$seed.log" | tee -a "$build/$case_name.log"
  if [ $status -ne 0 ] || ! grep -q "^GATE RESET END $case_name" "$build/$case_name.$seed.log" \
      || grep -q "Assertion failed" "$build/$case_name.$seed.log"; then
    failed=$((failed + 1))
  fi
done

# every register the case reads must have started nonzero behind a shut gate at least once
unexposed=0
for register in $(grep -o "START $case_name: [a-z_]*" "$build/$case_name.log" | awk '{print $3}' | sort -u); do
  if ! grep -q "START $case_name: $register .*, exposed$" "$build/$case_name.log"; then
    echo "no exposed start for $register"
    unexposed=$((unexposed + 1))
  fi
done

if [ $failed -eq 0 ] && [ $unexposed -eq 0 ]; then
  echo "PASS gate_reset $case_name"
  exit 0
fi
echo "FAIL gate_reset $case_name: $failed of 8 starts failed, $unexposed registers never exposed"
exit 1
