#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

NAME = "flat_timing"
KIT_LIB = "build/kit/ihp-sg13g2/lib"
CORNERS = {"slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
           "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C")}
MEMORIES = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist"]

parser = argparse.ArgumentParser()
parser.add_argument("--top", default="sga_top")
parser.add_argument("--top-netlist", default="build/signoff/sga_top/layout/final.v")
parser.add_argument("--block-netlist", default="build/signoff/sga_channel/layout/final.v")
parser.add_argument("--instances", nargs="+", default=[f"u_channel{i}" for i in range(4)])
parser.add_argument("--top-spef-dir", default="build/signoff/sga_top/parasitics")
parser.add_argument("--block-spef-dir", default="build/signoff/sga_channel/parasitics")
parser.add_argument("--sdc", nargs="+", default=["flow/sga_top/func.sdc", "flow/sga_top/scan.sdc"])
parser.add_argument("--build", default="build/own/flat_timing")
args = parser.parse_args()
os.makedirs(args.build, exist_ok=True)

results = []
for sdc in args.sdc:
    mode = os.path.splitext(os.path.basename(sdc))[0]
    for corner, (cells, memories) in CORNERS.items():
        libs = [f"{KIT_LIB}/sg13g2_stdcell_{cells}.lib"] + [f"{KIT_LIB}/{macro}_{memories}.lib" for macro in MEMORIES]
        spef = [f"{{{args.top_spef_dir}/{cells}.spef}}"]
        spef += [f"{{-path {instance} {args.block_spef_dir}/{cells}.spef}}" for instance in args.instances]
        environment = dict(os.environ, FLAT_NETLISTS=f"{args.top_netlist} {args.block_netlist}", FLAT_TOP=args.top,
                           FLAT_LIBS=" ".join(libs), FLAT_SDC=sdc, FLAT_SPEF=" ".join(spef))
        # the flow's setting would free the test pins, which each mode holds by case analysis
        environment.pop("FLOW_TEST_PINS_FREE", None)
        log = f"{args.build}/{mode}_{corner}.log"
        try:
            run = subprocess.run(["sta", "-no_init", "-exit", "scripts/own/flat_timing.tcl"],
                                 env=environment, capture_output=True, text=True)
        except FileNotFoundError:
            print(f"FAIL {NAME}: sta not found")
            sys.exit(1)
        with open(log, "w") as handle:
            handle.write(run.stdout + run.stderr)
        lines = [line for line in run.stdout.splitlines() if line.startswith("FLAT_RESULT ")]
        verdict = lines[-1].split(" ", 2)[1:] if lines else ["FAIL", f"no result, see {log}"]
        # parasitics that name no object of the design are read as none
        unread = [line for line in run.stdout.splitlines() if re.search(r"spef.*not found", line, re.I)]
        if unread:
            verdict = ["FAIL", f"{len(unread)} SPEF lines name nothing in the design, see {log}"]
        print(f"{mode} {corner}: {' '.join(verdict)}")
        results.append(verdict[0])

failed = sum(1 for result in results if result != "PASS")
if failed or not results:
    print(f"FAIL {NAME}: {failed} of {len(results)} mode and corner runs fail, flat {args.top}")
    sys.exit(1)
print(f"PASS {NAME}: setup and hold slack not negative in {len(results)} mode and corner runs, flat {args.top}")
