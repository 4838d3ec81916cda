#!/usr/bin/env python3
import json
import os
import re
import subprocess
import sys

NAME = "four_state_reset"
BUILD = os.environ.get("OWN_BUILD", "build/own/four_state_reset")
TOP_NETLIST = "build/sga_top/results/ihp-sg13g2/sga_top/base/1_2_yosys.v"
CHANNEL_NETLIST = "build/sga_channel/results/ihp-sg13g2/sga_channel/base/1_2_yosys.v"


def fail(message):
    print(f"FAIL {NAME}: {message}")
    sys.exit(1)


def compile_bench(sources, defines, log):
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    sram = os.path.join(kit, "sg13g2_sram", "verilog")
    cells = os.path.join(kit, "sg13g2_stdcell", "verilog")
    models = [os.path.join(sram, f"RM_IHPSG13_1P_{shape}_c2_bm_bist.v") for shape in ("512x64", "512x16")]
    models += [os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
               delayed_cells(cells),
               os.path.join(cells, "sg13g2_udp.v")]
    files = ["scripts/own/four_state_reset_tb.sv"] + sources + models
    for path in files:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-DFUNCTIONAL",
               "-s", "four_state_reset_tb", "-o", f"{BUILD}/bench.vvp"] + defines + files
    try:
        result = subprocess.run(command, capture_output=True, text=True)
    except FileNotFoundError:
        fail("iverilog not found")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def delayed_cells(folder):
    # Flop outputs get 1 ns. Without it, a flop behind a deeper clock branch of a routed
    # netlist takes its neighbour's new value in the same edge.
    path = os.path.join(folder, "sg13g2_stdcell.v")
    if not os.path.isfile(path):
        fail(f"missing kit cell models {path}")
    with open(path) as handle:
        library, count = re.subn(r"^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);", r"\1buf #1 (\2, \3);",
                                 handle.read(), flags=re.M)
    if count == 0:
        fail(f"no flop output found to delay in {path}")
    copy = f"{BUILD}/sg13g2_stdcell_delayed.v"
    with open(copy, "w") as handle:
        handle.write(library)
    return copy


os.makedirs(BUILD, exist_ok=True)

# rtl first, unless netlists are given
if len(sys.argv) > 1:
    sources = sys.argv[1:]
    judged = "netlist " + " ".join(sources)
    code, text = compile_bench(sources, [], f"{BUILD}/compile.log")
    if code != 0:
        fail(f"iverilog could not build the bench on {judged}, see {BUILD}/compile.log")
else:
    if not os.path.isfile("design.json"):
        fail("missing input design.json")
    with open("design.json") as handle:
        sources = json.load(handle)["files"]
    judged = "RTL of design.json"
    code, text = compile_bench(sources, [], f"{BUILD}/compile_rtl.log")
    if code != 0:
        # Icarus rejects some constructs of the RTL, so the synthesized netlists stand in for it.
        unparsed = sorted({line.split(": error:")[0] for line in text.splitlines()
                           if ": error:" in line and line.startswith("rtl/")},
                          key=lambda place: (place.split(":")[0], int(place.split(":")[1])))
        if not unparsed:
            fail(f"iverilog could not build the bench on the RTL, see {BUILD}/compile_rtl.log")
        print(f"note: Icarus does not parse the RTL at {len(unparsed)} lines:")
        for place in unparsed:
            print(f"  {place}")
        sources = [TOP_NETLIST, CHANNEL_NETLIST]
        judged = "synthesized netlists (RTL not parsed by Icarus)"
        code, text = compile_bench(sources, [], f"{BUILD}/compile.log")
        if code != 0:
            fail(f"iverilog could not build the bench on {' '.join(sources)}, see {BUILD}/compile.log")

# simulation
result = subprocess.run(["vvp", "-n", f"{BUILD}/bench.vvp"], capture_output=True, text=True)
with open(f"{BUILD}/sim.log", "w") as handle:
    handle.write(result.stdout + result.stderr)
for line in result.stdout.splitlines():
    if line.startswith("UNKNOWN"):
        print(line)
summary = re.search(r"^FOUR_STATE checks=(\d+) unknown=(\d+)$", result.stdout, re.M)
if result.returncode != 0 or not summary:
    fail(f"simulation did not finish, see {BUILD}/sim.log")
checks, unknown = int(summary.group(1)), int(summary.group(2))
if checks == 0 or unknown != 0:
    fail(f"{unknown} of {checks} samples have an unknown control output, on {judged}")
print(f"PASS {NAME}: {checks} samples with every control output known, on {judged}")
