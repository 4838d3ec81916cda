#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

NAME = "clock_slew"
KIT_LIB = "build/kit/ihp-sg13g2/lib"
CORNERS = {"slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
           "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
           "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C")}
MACROS = {"sga_channel": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
          "sga_top": ["RM_IHPSG13_1P_512x16_c2_bm_bist"]}

parser = argparse.ArgumentParser()
parser.add_argument("level", choices=sorted(MACROS))
parser.add_argument("--odb")
parser.add_argument("--netlist", help="a netlist in place of the database, for tests")
parser.add_argument("--top", help="the netlist's top module, for tests")
parser.add_argument("--spef-dir")
parser.add_argument("--sdc", nargs="+")
parser.add_argument("--corners", nargs="+", default=list(CORNERS))
parser.add_argument("--libs", nargs="+", help="the same views at every corner, for tests")
parser.add_argument("--build", default="build/own/clock_slew")
args = parser.parse_args()

level = args.level
odb = args.odb or f"build/{level}/final.odb"
spef_dir = args.spef_dir or f"build/signoff/{level}/parasitics"
sdcs = args.sdc or [f"flow/{level}/func.sdc", f"flow/{level}/scan.sdc"]
platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2")
os.makedirs(args.build, exist_ok=True)

results = []
for sdc in sdcs:
    mode = os.path.splitext(os.path.basename(sdc))[0]
    for corner in args.corners:
        cells, memories = CORNERS[corner]
        libs = args.libs or ([f"{KIT_LIB}/sg13g2_stdcell_{cells}.lib"]
                             + [f"{KIT_LIB}/{macro}_{memories}.lib" for macro in MACROS[level]]
                             + ([f"build/sga_channel/views/sga_channel_{cells}.lib"] if level == "sga_top" else []))
        environment = dict(os.environ, SLEW_SDC=sdc, SLEW_LIBS=" ".join(libs),
                           SLEW_SPEF=f"{spef_dir}/{cells}.spef")
        # the flow's setting would free the test pins, which each mode holds by case analysis
        environment.pop("FLOW_TEST_PINS_FREE", None)
        if args.netlist:
            environment.update(SLEW_NETLIST=args.netlist, SLEW_TOP=args.top or level,
                               SLEW_LEFS=f"{platform}/lef/sg13g2_tech.lef {platform}/lef/sg13g2_stdcell.lef")
        else:
            environment["SLEW_ODB"] = odb
        log = f"{args.build}/{level}_{mode}_{corner}.log"
        try:
            run = subprocess.run(["openroad", "-threads", "4", "-no_init", "-exit", "scripts/own/clock_slew.tcl"],
                                 env=environment, capture_output=True, text=True)
        except FileNotFoundError:
            print(f"FAIL {NAME}: openroad not found")
            sys.exit(1)
        with open(log, "w") as handle:
            handle.write(run.stdout + run.stderr)
        lines = [line for line in run.stdout.splitlines() if line.startswith("SLEW_RESULT ")]
        for line in run.stdout.splitlines():
            if line.startswith("over: "):
                print(f"{mode} {corner} {line}")
        verdict = lines[-1].split(" ", 2)[1:] if lines else ["FAIL", f"no result, see {log}"]
        # parasitics that name no object of the design are read as none
        unread = [line for line in run.stdout.splitlines() if "spef" in line.lower() and "not found" in line]
        if unread:
            verdict = ["FAIL", f"{len(unread)} SPEF lines name nothing in the design, see {log}"]
        print(f"{mode} {corner}: {' '.join(verdict)}")
        results.append(verdict[0])

if any(result == "FAIL" for result in results) or not results:
    print(f"FAIL {NAME}: {results.count('FAIL')} of {len(results)} mode and corner runs fail on {level}")
    sys.exit(1)
if all(result == "NONE" for result in results):
    print(f"PASS {NAME}: not applicable to {level}, its SDCs set no clock path slew limit")
    sys.exit(0)
print(f"PASS {NAME}: every clock tree pin of {level} within the SDC's limit in {len(results)} mode and corner runs")
