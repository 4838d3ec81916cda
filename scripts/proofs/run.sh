#!/usr/bin/env bash
# Usage: run.sh [BUILD_DIR]. PROOF_JOBS checks run at once (default 1), each on one thread,
# PROOF_SECONDS limits each (default 1200), and PROOF_ONLY, a pattern, picks checks by name.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/scripts/proofs
build=$(realpath -m "${1:-$root/build/proofs}")
jobs=${PROOF_JOBS:-1}
limit=${PROOF_SECONDS:-1200}
only=${PROOF_ONLY:-.}

for tool in yosys sby yosys-abc z3 python3; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL proofs: $tool not found"
    exit 2
  fi
done

channel_rtl="rtl/sga_pkg.sv rtl/sga_clock_gate.sv rtl/sga_sram_512x64.sv rtl/sga_merge_slice.sv rtl/sga_req_queue.sv rtl/sga_channel.sv"
xbar_rtl="rtl/sga_pkg.sv rtl/sga_clock_gate.sv rtl/sga_reset_sync.sv rtl/sga_voq.sv rtl/sga_req_xbar.sv"
splitter_rtl="rtl/sga_pkg.sv rtl/sga_clock_gate.sv rtl/sga_sram_512x16.sv rtl/sga_link_mem.sv rtl/sga_splitter.sv"
merger_rtl="rtl/sga_pkg.sv rtl/sga_clock_gate.sv rtl/sga_window_slot.sv rtl/sga_pull_align.sv rtl/sga_merger.sv"
bist_rtl="rtl/sga_pkg.sv rtl/sga_clock_gate.sv rtl/sga_bist_port.sv"
queue_rtl="rtl/sga_pkg.sv rtl/sga_clock_gate.sv rtl/sga_req_queue.sv scripts/proofs/channel_queue.sv"
splitter_copies="design.:mutant. design_link.:mutant_link."

# signals that a failing check prints, step by step
gate_trace="en test_mode data held expected"
channel_trace="rst_n req_valid req_write req_addr req_be req_data bist_mode design.rsp_valid design.rsp_data mutant.rsp_data"
data_trace="$channel_trace other_data other_be"
cut_trace="$data_trace other_head_data other_head_be"
probe_trace="rst_n req_valid req_write req_data other_data design_probe_write design_probe_data mutant_probe_data"
queue_trace="rst_n in_valid in_entry issue other_data design.head_valid design.head_entry mutant.head_entry"
xbar_trace="rst_n core_rst_n enq_valid enq_need crd_valid design.req_valid design.req_write design.req_data mutant.req_data"
stage_trace="$xbar_trace design.g_grant<2>.stage_q mutant.g_grant<2>.stage_q"
fill_trace="$xbar_trace fill_valid fill_cell fill_void other_fill_cell other_fill_void"
splitter_trace="rst_n head_valid head_op head_cell head_link bist_mode bist_men bist_ren design.fill_valid design.fill_cell mutant.fill_cell design.ack_valid design.ack_data mutant.ack_data design_link_bist_dout mutant_link_bist_dout"
ack_trace="rst_n ack_valid ack_data other_ack_data design.push_valid design.push_data mutant.push_data"
link_data_trace="rst_n bist_en bist_sel bist_men bist_ren link_bist_dout other_link_bist_dout design.bist_dout mutant.bist_dout"

# name, expected verdict, wrapper, design modules, mutant (number, probe, cut or a module),
# defines, RTL, copies, trace
checks=(
  "gate_model|PASS|gate_check|sga_clock_gate|||rtl/sga_clock_gate.sv|design.|$gate_trace"
  "gate_model_control|FAIL|gate_check|sga_clock_gate||ALWAYS_LOADS|rtl/sga_clock_gate.sv|design.|$gate_trace"
  "m32|PASS|channel_miter|sga_channel|32|BIST_RULE|$channel_rtl|design.:mutant.|$channel_trace"
  "m32_control_request|FAIL|channel_miter|sga_channel|32|BIST_RULE SKIP_REQUEST_RULE|$channel_rtl|design.:mutant.|$channel_trace"
  "m32_control_entry|FAIL|channel_miter|sga_channel|32|BIST_RULE SKIP_ENTRY_RULE|$channel_rtl|design.:mutant.|$channel_trace"
  "m106|PASS|channel_miter|sga_channel|106|BIST_RULE|$channel_rtl|design.:mutant.|$channel_trace"
  "m106_control_request|FAIL|channel_miter|sga_channel|106|BIST_RULE SKIP_REQUEST_RULE|$channel_rtl|design.:mutant.|$channel_trace"
  "m106_control_entry|FAIL|channel_miter|sga_channel|106|BIST_RULE SKIP_ENTRY_RULE|$channel_rtl|design.:mutant.|$channel_trace"
  "xbar_rule|PASS|xbar_rule|sga_req_xbar|||$xbar_rtl|design.|rst_n design.req_valid design.req_write"
  "xbar_rule_control|FAIL|xbar_rule|sga_req_xbar||READ_RULE|$xbar_rtl|design.|rst_n design.req_valid design.req_write"
  "m13|PASS|channel_miter|sga_channel|13|XBAR_RULE|$channel_rtl|design.:mutant.|$channel_trace"
  "m13_control|FAIL|channel_miter|sga_channel|13||$channel_rtl|design.:mutant.|$channel_trace"
  "m98|PASS|xbar_miter|sga_req_xbar sga_reset_sync|98|CHANNEL_RULE|$xbar_rtl|design.:mutant.|$stage_trace"
  "m98_control|FAIL|xbar_miter|sga_req_xbar sga_reset_sync|98||$xbar_rtl|design.:mutant.|$stage_trace"
  "write_data_register|PASS|channel_miter|sga_channel|probe|OTHER_DATA PROBE DESIGN=sga_channel_probe|$channel_rtl|design.:mutant.|$probe_trace"
  "write_data_register_control|FAIL|channel_miter|sga_channel|probe|OTHER_DATA_ALWAYS PROBE DESIGN=sga_channel_probe|$channel_rtl|design.:mutant.|$probe_trace"
  "queue_data|PASS|queue_miter|channel_queue|channel_queue||$queue_rtl|design.:mutant.|$queue_trace"
  "queue_data_control|FAIL|queue_miter|channel_queue|channel_queue|OTHER_ALWAYS|$queue_rtl|design.:mutant.|$queue_trace"
  "head_data_unused|PASS|channel_miter|sga_channel|cut|HEAD_CUT|$channel_rtl|design.:mutant.|$cut_trace"
  "head_data_unused_control|FAIL|channel_miter|sga_channel|cut|HEAD_CUT OTHER_DATA_ALWAYS|$channel_rtl|design.:mutant.|$cut_trace"
  "m20|PASS|splitter_miter|sga_splitter sga_link_mem|20|LINK_BIST_RULE|$splitter_rtl|$splitter_copies|$splitter_trace"
  "m20_control_command|FAIL|splitter_miter|sga_splitter sga_link_mem|20|LINK_BIST_RULE SKIP_COMMAND_RULE|$splitter_rtl|$splitter_copies|$splitter_trace"
  "m20_control_access|FAIL|splitter_miter|sga_splitter sga_link_mem|20|LINK_BIST_RULE SKIP_ACCESS_RULE|$splitter_rtl|$splitter_copies|$splitter_trace"
  "m101|PASS|splitter_miter|sga_splitter sga_link_mem|101|LINK_BIST_RULE|$splitter_rtl|$splitter_copies|$splitter_trace"
  "m101_control_command|FAIL|splitter_miter|sga_splitter sga_link_mem|101|LINK_BIST_RULE SKIP_COMMAND_RULE|$splitter_rtl|$splitter_copies|$splitter_trace"
  "m101_control_access|FAIL|splitter_miter|sga_splitter sga_link_mem|101|LINK_BIST_RULE SKIP_ACCESS_RULE|$splitter_rtl|$splitter_copies|$splitter_trace"
  "fill_unused|PASS|xbar_miter|sga_req_xbar sga_reset_sync|sga_req_xbar|OTHER_FILL|$xbar_rtl|design.:mutant.|$fill_trace"
  "fill_unused_control|FAIL|xbar_miter|sga_req_xbar sga_reset_sync|sga_req_xbar|OTHER_FILL_ALWAYS|$xbar_rtl|design.:mutant.|$fill_trace"
  "ack_data_unused|PASS|merger_miter|sga_merger|sga_merger||$merger_rtl|design.:mutant.|$ack_trace"
  "ack_data_unused_control|FAIL|merger_miter|sga_merger|sga_merger|OTHER_ALWAYS|$merger_rtl|design.:mutant.|$ack_trace"
  "link_data_unused|PASS|bist_port_miter|sga_bist_port|sga_bist_port||$bist_rtl|design.:mutant.|$link_data_trace"
  "link_data_unused_control|FAIL|bist_port_miter|sga_bist_port|sga_bist_port|OTHER_ALWAYS|$bist_rtl|design.:mutant.|$link_data_trace"
)

run_check() {
  local name=$1 expect=$2 wrapper=$3 modules=$4 mutant=$5 defines=$6 rtl=$7 copies=$8 signals=$9
  local dir=$build/$name
  local start=$SECONDS
  rm -rf "$dir"
  mkdir -p "$dir"

  # mutant copy of the RTL
  local module=${modules%% *}
  local tops=""
  for top in $modules; do
    tops="$tops --top $top"
  done
  local mutant_file=""
  local mutant_module=$mutant
  if [[ $mutant =~ ^([0-9]+|probe|cut)$ ]]; then
    mutant_file=$dir/mutant.sv
    if ! python3 "$here/mutate.py" "$mutant" "$root" "$mutant_file" >"$dir/mutate.log" 2>&1; then
      echo "ERROR $((SECONDS - start))" >"$dir/verdict"
      return
    fi
    mutant_module=$(sed -n 's/^module \([a-z0-9_]*_\(m[0-9]*\|probe\|cut\)\)\b.*/\1/p' "$mutant_file" | tail -n 1)
  fi
  if [ -n "$mutant_module" ] && [ "$mutant_module" != "$module" ]; then
    tops="$tops --top $mutant_module"
  fi
  local define_flags=""
  [ -n "$mutant_module" ] && define_flags="-DMUTANT=$mutant_module"
  for define in $defines; do
    define_flags="$define_flags -D$define"
  done

  # model: RTL without its own assertions, clock gates as enables, macros as pairs
  cat >"$dir/read.ys" <<EOF
read_verilog -sv -lib $here/kit_boxes.v
read_slang --ignore-assertions $tops $rtl $mutant_file
read_verilog -sv -formal $define_flags $here/$wrapper.sv
hierarchy -check -top $wrapper
proc
flatten
memory
delete t:\$print t:\$scopeinfo
opt_clean
write_json $dir/read.json
EOF
  cat >"$dir/model.ys" <<EOF
read_json $dir/prepared.json
read_verilog -sv -formal $here/models.sv
hierarchy -check -top $wrapper
proc
flatten
opt_clean
write_rtlil $dir/model.il
EOF
  # shellcheck disable=SC2086
  if ! (cd "$root" && yosys -q -l "$dir/read.log" -s "$dir/read.ys" >/dev/null 2>&1 \
        && python3 "$here/prepare.py" "$dir/read.json" "$dir/prepared.json" "$wrapper" $copies >"$dir/prepare.log" 2>&1 \
        && yosys -q -l "$dir/model.log" -s "$dir/model.ys" >/dev/null 2>&1); then
    echo "ERROR $((SECONDS - start))" >"$dir/verdict"
    return
  fi

  # proof
  cat >"$dir/check.sby" <<EOF
[options]
mode prove
aigsmt z3
timeout $limit

[engines]
abc scorr; pdr

[script]
read_rtlil model.il
prep -top $wrapper

[files]
$dir/model.il
EOF
  (cd "$dir" && timeout $((limit + 120)) sby -f check.sby >check.log 2>&1)
  local verdict
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$dir/check.log" | tail -n 1)

  # a failure counts only with its trace
  if [ "$verdict" = FAIL ]; then
    # shellcheck disable=SC2086
    python3 "$here/trace.py" "$dir/check/engine_0/trace.vcd" $signals >"$dir/trace.txt" 2>&1 || verdict=NOTRACE
  fi
  echo "${verdict:-ERROR} $((SECONDS - start))" >"$dir/verdict"
}

mkdir -p "$build"
total_start=$SECONDS
running=0
selected=()
for check in "${checks[@]}"; do
  if [[ ${check%%|*} =~ $only ]]; then
    selected+=("$check")
  fi
done

for check in "${selected[@]}"; do
  IFS='|' read -r name expect wrapper modules mutant defines rtl copies signals <<<"$check"
  run_check "$name" "$expect" "$wrapper" "$modules" "$mutant" "$defines" "$rtl" "$copies" "$signals" &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

failed=0
printf '%-26s %-8s %-8s %s\n' check expected result seconds | tee "$build/summary.txt"
for check in "${selected[@]}"; do
  IFS='|' read -r name expect _ <<<"$check"
  read -r result seconds <"$build/$name/verdict" 2>/dev/null || result=ERROR
  status=ok
  if [ "$result" != "$expect" ]; then
    status=WRONG
    failed=$((failed + 1))
  fi
  printf '%-26s %-8s %-8s %-7s %s\n' "$name" "$expect" "$result" "${seconds:--}" "$status" | tee -a "$build/summary.txt"
done
echo "total $((SECONDS - total_start)) s, $failed of ${#selected[@]} checks wrong, traces in $build/*/trace.txt" \
  | tee -a "$build/summary.txt"
test "$failed" -eq 0
