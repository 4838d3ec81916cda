#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

NAME = "clock_skew"
KIT_LIB = "build/kit/ihp-sg13g2/lib"
CORNERS = {"slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
           "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C")}
MEMORIES = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist"]

# The plan gives no skew figure, so the limit comes from the hold margin. A register that
# drives its neighbour directly (a scan link, Q to SCD) holds without delay cells while the
# capture clock is late by no more than clock-to-output plus the hold time, less the 0.05 ns
# hold uncertainty: sg13g2_sdfrbpq_1 gives 0.293 + 0.241 - 0.05 at slow and
# 0.124 + 0.095 - 0.05 at fast (light load, derated).
LIMITS = {"slow": 0.48, "fast": 0.17}

parser = argparse.ArgumentParser()
parser.add_argument("level", choices=["sga_channel", "sga_top"])
parser.add_argument("--top", help="the netlist's top module, for tests")
parser.add_argument("--netlists", nargs="+")
parser.add_argument("--instances", nargs="*", help="block instances at the top")
parser.add_argument("--spef-dir")
parser.add_argument("--block-spef-dir")
parser.add_argument("--sdc")
parser.add_argument("--corners", nargs="+", default=list(CORNERS))
parser.add_argument("--build", default="build/own/clock_skew")
args = parser.parse_args()

level = args.level
channel_netlist = "build/signoff/sga_channel/layout/final.v"
if level == "sga_top":
    netlists = args.netlists or ["build/signoff/sga_top/layout/final.v", channel_netlist]
    instances = args.instances if args.instances is not None else [f"u_channel{i}" for i in range(4)]
else:
    netlists = args.netlists or [channel_netlist]
    instances = args.instances or []
spef_dir = args.spef_dir or f"build/signoff/{level}/parasitics"
block_spef_dir = args.block_spef_dir or "build/signoff/sga_channel/parasitics"
sdc = args.sdc or f"flow/{level}/func.sdc"
os.makedirs(args.build, exist_ok=True)

results = []
for corner in args.corners:
    cells, memories = CORNERS[corner]
    libs = [f"{KIT_LIB}/sg13g2_stdcell_{cells}.lib"] + [f"{KIT_LIB}/{macro}_{memories}.lib" for macro in MEMORIES]
    spef = [f"{{{spef_dir}/{cells}.spef}}"]
    spef += [f"{{-path {instance} {block_spef_dir}/{cells}.spef}}" for instance in instances]
    environment = dict(os.environ, SKEW_NETLISTS=" ".join(netlists), SKEW_TOP=args.top or level,
                       SKEW_LIBS=" ".join(libs), SKEW_SDC=sdc, SKEW_SPEF=" ".join(spef),
                       SKEW_LIMIT=str(LIMITS[corner]))
    # the flow's setting would free the test pins, which the functional mode holds by case analysis
    environment.pop("FLOW_TEST_PINS_FREE", None)
    log = f"{args.build}/{level}_{corner}.log"
    try:
        run = subprocess.run(["sta", "-no_init", "-exit", "scripts/own/clock_skew.tcl"],
                             env=environment, capture_output=True, text=True)
    except FileNotFoundError:
        print(f"FAIL {NAME}: sta not found")
        sys.exit(1)
    with open(log, "w") as handle:
        handle.write(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        if line.startswith(("SKEW ", "MACROS ", "error: ")):
            print(f"{corner} {line}")
    lines = [line for line in run.stdout.splitlines() if line.startswith("SKEW_RESULT ")]
    verdict = lines[-1].split(" ", 2)[1:] if lines else ["FAIL", f"no result, see {log}"]
    # parasitics that name no object of the design are read as none
    unread = [line for line in run.stdout.splitlines() if re.search(r"spef.*not found", line, re.I)]
    if unread:
        verdict = ["FAIL", f"{len(unread)} SPEF lines name nothing in the design, see {log}"]
    if run.returncode != 0 and verdict[0] == "PASS":
        verdict = ["FAIL", f"sta ended with {run.returncode}, see {log}"]
    print(f"{level} {corner}: {' '.join(verdict)}")
    results.append(verdict[0])

failed = sum(1 for result in results if result != "PASS")
if failed or not results:
    print(f"FAIL {NAME}: {failed} of {len(results)} corners fail on {level}")
    sys.exit(1)
print(f"PASS {NAME}: register clock arrivals of {level} within {', '.join(f'{LIMITS[c]} ns at {c}' for c in args.corners)}")
