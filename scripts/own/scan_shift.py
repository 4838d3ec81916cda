#!/usr/bin/env python3
import argparse
import collections
import itertools
import os
import random
import re
import subprocess
import sys

NAME = "scan_shift"
LOCKUP_LATCH = "sg13g2_dllrq"
SHIFT_PORTS = {"scan_en": 1, "test_mode": 1}

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--build", default="build/own/scan_shift")
parser.add_argument("--clocks", default="clk,dma_clk")
parser.add_argument("netlists", nargs="+")
args = parser.parse_args()


def fail(message):
    print(f"FAIL {NAME}: {message}")
    sys.exit(1)


def bits(name, width):
    return [name] if width is None else [f"{name}[{i}]" for i in range(width)]


# netlist: ports, instances and the loads of every net
modules = {}
for path in args.netlists:
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|\(\*.*?\*\)", "", handle.read(), flags=re.S)
    for name, body in re.findall(r"\bmodule\s+([\w$]+)\s*\(.*?\);(.*?)\bendmodule", text, re.S):
        module = {"ports": {}, "instances": [], "assigns": []}
        for direction, high, low, names in re.findall(r"\b(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body):
            for port in names.split(","):
                width = None if high == "" else abs(int(high) - int(low)) + 1
                module["ports"][port.strip()] = (direction, width)
        for target, source in re.findall(r"\bassign\s+(\S+)\s*=\s*([^;]+);", body):
            module["assigns"].append((target.lstrip("\\"), source.strip().lstrip("\\")))
        for master, instance, pins in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", body, re.M | re.S):
            if master in ("input", "output", "wire", "assign", "module"):
                continue
            connections = {pin: net.strip().lstrip("\\").strip()
                           for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins)}
            module["instances"].append((master, instance, connections))
        modules[name] = module
if args.top not in modules:
    fail(f"no module {args.top} in {' '.join(args.netlists)}")

loads = {}
for name, module in modules.items():
    table = collections.defaultdict(list)
    for master, instance, connections in module["instances"]:
        for pin, net in connections.items():
            table[net].append((master, instance, pin, connections))
    for target, source in module["assigns"]:
        table[source].append(("assign", target, "A", {"A": source, "X": target}))
    loads[name] = table


# combinational cell functions from the kit's Liberty
liberty = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib",
                       "sg13g2_stdcell_typ_1p20V_25C.lib")
try:
    with open(liberty) as handle:
        liberty_text = handle.read()
except OSError:
    fail(f"missing kit Liberty {liberty}")
functions = {}
for cell, body in re.findall(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{(.*?)(?=\bcell\s*\(|\Z)", liberty_text, re.S):
    if re.search(r"\b(ff|latch|statetable)\s*\(", body):
        continue
    inputs, outputs = set(), {}
    for pin, group in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\bpin\s*\(|\Z)", body, re.S):
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", group)
        function = re.search(r"[^_]\bfunction\s*:\s*\"([^\"]*)\"", group)
        if direction and direction.group(1) == "input":
            inputs.add(pin)
        elif direction and direction.group(1) == "output" and function:
            outputs[pin] = function.group(1)
    if not outputs or any(set(re.findall(r"[A-Za-z_]\w*", f)) - inputs for f in outputs.values()):
        continue
    python = {pin: compile(re.sub(r"!", " not ", f).replace("*", " and ").replace("+", " or ").strip(), cell, "eval")
              for pin, f in outputs.items()}
    functions[cell] = (sorted(inputs), python)


def level(known, net):
    literal = re.fullmatch(r"\d*'[bB]([01])", net or "")
    return int(literal.group(1)) if literal else known.get(net)


def follows(master, pin, connections, known):
    # outputs of a gate that copy or invert one input whatever its unknown inputs are
    inputs, python = functions[master]
    fixed = {other: level(known, connections.get(other)) for other in inputs if other != pin}
    free = [other for other, value in fixed.items() if value is None]
    result = {}
    for output, code in python.items():
        responses = set()
        for values in itertools.product((0, 1), repeat=len(free)):
            env = {**fixed, **dict(zip(free, values))}
            responses.add(tuple(int(bool(eval(code, {}, {**env, pin: bit}))) for bit in (0, 1)))
        if responses in ({(0, 1)}, {(1, 0)}) and connections.get(output):
            result[connections[output]] = responses == {(1, 0)}
    return result


def settle(master, connections, known):
    # outputs of a gate held constant by its known inputs
    inputs, python = functions[master]
    fixed = {pin: level(known, connections.get(pin)) for pin in inputs}
    free = [pin for pin, value in fixed.items() if value is None]
    result = {}
    for output, code in python.items():
        responses = {int(bool(eval(code, {}, {**fixed, **dict(zip(free, values))})))
                     for values in itertools.product((0, 1), repeat=len(free))}
        if len(responses) == 1 and connections.get(output):
            result[connections[output]] = responses.pop()
    return result


# nets held constant in shift: scan enable and test mode high
shift_levels = {}
for name, module in modules.items():
    known = {port: value for port, value in SHIFT_PORTS.items() if port in module["ports"]}
    pending = [(master, connections) for master, _, connections in module["instances"] if master in functions]
    pending += [("assign", {"A": source, "X": target}) for target, source in module["assigns"]]
    while pending:
        master, connections = pending.pop()
        if master == "assign":
            found = {} if level(known, connections["A"]) is None else {connections["X"]: level(known, connections["A"])}
        else:
            found = settle(master, connections, known)
        for net, value in found.items():
            if net in known:
                continue
            known[net] = value
            pending += [(load[0], load[3]) for load in loads[name].get(net, []) if load[0] in functions]
            pending += [("assign", load[3]) for load in loads[name].get(net, []) if load[0] == "assign"]
    shift_levels[name] = known


def outputs(name):
    return {bit for port, (direction, width) in modules[name]["ports"].items()
            if direction == "output" and port.startswith("scan_out") for bit in bits(port, width)}


def trace(name, net, path):
    # follow one chain from a net to an output port: (flops, inverted, port)
    flops, inverted = 0, False
    ends = outputs(name)
    seen = set()
    while True:
        reached = []
        frontier = [(net, inverted)]
        while frontier:
            current, parity = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in ends:
                reached.append(("port", current, parity, None))
            for master, instance, pin, connections in loads[name].get(current, []):
                if master == "assign":
                    frontier.append((connections["X"], parity))
                elif master in functions:
                    for output, flipped in follows(master, pin, connections, shift_levels[name]).items():
                        frontier.append((output, parity ^ flipped))
                elif master.startswith(LOCKUP_LATCH) and pin == "D":
                    frontier.append((connections.get("Q", ""), parity))
                elif master.startswith("sg13g2_sdf") and pin == "SCD":
                    reached.append(("flop", instance, parity, connections))
                elif master in modules and pin.startswith("scan_in"):
                    reached.append(("block", instance, parity, (master, pin, connections)))
        if len(reached) != 1:
            found = ", ".join(f"{kind} {where}" for kind, where, _, _ in reached) or "nothing"
            raise ValueError(f"{path}: after {flops} flops, net {net} of {name} reaches {found}")
        kind, where, inverted, data = reached[0]
        if kind == "port":
            return flops, inverted, where
        if kind == "flop":
            flops += 1
            if data.get("Q"):
                net = data["Q"]
            elif data.get("Q_N"):
                net, inverted = data["Q_N"], not inverted
            else:
                raise ValueError(f"{path}: flop {where} of {name} drives nothing")
        else:
            master, pin, connections = data
            for port, value in SHIFT_PORTS.items():
                if port in modules[master]["ports"] and level(shift_levels[name], connections.get(port)) != value:
                    raise ValueError(f"{path}: {port} of {where} is not held at {value} in shift")
            inner, flipped, port = trace(master, pin, f"{path}/{where}")
            flops += inner
            inverted ^= flipped
            net = connections.get(port, "")


# chains from the scan inputs
top = modules[args.top]
scan_in = [bit for port, (direction, width) in top["ports"].items()
           if direction == "input" and port.startswith("scan_in") for bit in bits(port, width)]
if not scan_in:
    fail(f"{args.top} has no scan_in port")
chains = []
errors = []
for bit in scan_in:
    try:
        length, inverted, port = trace(args.top, bit, bit)
        if not port.startswith("scan_out"):
            raise ValueError(f"{bit}: chain ends at {port}, not a scan output")
        chains.append((bit, port, length, inverted))
    except ValueError as error:
        errors.append(str(error))
        chains.append((bit, None, None, None))


# every flop of the design on some chain
def flop_counts(name):
    scan, plain = 0, 0
    for master, _, _ in modules[name]["instances"]:
        if master in modules:
            inner = flop_counts(master)
            scan, plain = scan + inner[0], plain + inner[1]
        elif master.startswith("sg13g2_sdf"):
            scan += 1
        elif master.startswith("sg13g2_df"):
            plain += 1
    return scan, plain


scan_flops, plain_flops = flop_counts(args.top)
chained = sum(length for _, _, length, _ in chains if length is not None)
print(f"{args.top}: {scan_flops} scan flops, {plain_flops} flops without scan, {chained} on chains")
if not errors and chained != scan_flops:
    errors.append(f"{scan_flops - chained} scan flops are on no chain")

# shift bench: every clock at the shift clock, resets released, test mode and scan enable high
os.makedirs(args.build, exist_ok=True)
clocks = [clock for clock in args.clocks.split(",") if clock in top["ports"]]
if not clocks:
    fail(f"none of the clocks {args.clocks} is a port of {args.top}")
longest = max([length for _, _, length, _ in chains if length is not None] + [0])
cycles = (longest if not errors else scan_flops) + 64
drive = []
for port, (direction, width) in top["ports"].items():
    if direction != "input":
        continue
    if port in clocks:
        value = "clock"
    elif port.startswith("scan_in"):
        value = "pattern"
    elif port in ("test_mode", "scan_en") or port.endswith("rst_n"):
        value = "'1"
    else:
        value = "'0"
    drive.append(f"    .{port}({value}),")
drive += [f"    .{port}()," for port, (direction, _) in top["ports"].items() if direction == "output" and not port.startswith("scan_out")]
drive.append(f"    .scan_out(observed)")
width = len(scan_in)
out_width = top["ports"].get("scan_out", ("output", None))[1] or 1
with open(f"{args.build}/bench.sv", "w") as handle:
    handle.write(f"""`timescale 1ns/1ps
module scan_shift_tb;
  logic clock = 1'b0;
  logic [{width - 1}:0] pattern;
  logic [{out_width - 1}:0] observed;
  logic [{width - 1}:0] stimulus [0:{cycles - 1}];
  integer log;
  always #25 clock = ~clock;
  {args.top} dut (
{chr(10).join(drive)}
  );
  initial begin
    $readmemb("{args.build}/stimulus.mem", stimulus);
    log = $fopen("{args.build}/observed.txt", "w");
    for (int t = 0; t < {cycles}; t++) begin
      @(negedge clock);
      pattern = stimulus[t];
      #20;
      $fdisplay(log, "%b", observed);
    end
    $fclose(log);
    $display("SHIFT cycles=%0d", {cycles});
    $finish;
  end
endmodule
""")
generator = random.Random(1)
stimulus = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
with open(f"{args.build}/stimulus.mem", "w") as handle:
    for row in stimulus:
        handle.write("".join(str(b) for b in reversed(row)) + "\n")

# flop outputs get 1 ns, so that a flop behind a deeper clock branch takes the old value
kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
cells = f"{args.build}/sg13g2_stdcell_delayed.v"
try:
    with open(os.path.join(kit, "sg13g2_stdcell.v")) as handle:
        library = handle.read()
except OSError:
    fail(f"missing kit cell models in {kit}")
library = re.sub(r"^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);", r"\1buf #1 (\2, \3);", library, flags=re.M)
with open(cells, "w") as handle:
    handle.write(library)
sram = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
models = [os.path.join(sram, f) for f in ("RM_IHPSG13_1P_512x64_c2_bm_bist.v", "RM_IHPSG13_1P_512x16_c2_bm_bist.v",
                                          "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", f"{args.build}/bench.vvp",
           f"{args.build}/bench.sv"] + args.netlists + models + [cells, os.path.join(kit, "sg13g2_udp.v")]
try:
    result = subprocess.run(command, capture_output=True, text=True)
except FileNotFoundError:
    fail("iverilog not found")
open(f"{args.build}/compile.log", "w").write(result.stdout + result.stderr)
if result.returncode != 0:
    fail(f"iverilog could not build the bench, see {args.build}/compile.log")
result = subprocess.run(["vvp", "-n", f"{args.build}/bench.vvp"], capture_output=True, text=True)
open(f"{args.build}/sim.log", "w").write(result.stdout + result.stderr)
if result.returncode != 0 or f"SHIFT cycles={cycles}" not in result.stdout:
    fail(f"simulation did not finish, see {args.build}/sim.log")
observed = [line.strip() for line in open(f"{args.build}/observed.txt")]
if len(observed) != cycles or any(len(line) != out_width for line in observed):
    fail(f"unreadable {args.build}/observed.txt")

# the shifted-out stream must be the shifted-in one, delayed by the chain length
for index, (source, port, length, inverted) in enumerate(chains):
    lane = int(re.search(r"\[(\d+)\]$", port).group(1)) if port and "[" in port else 0
    sent = [row[index] for row in stimulus]
    seen = [line[out_width - 1 - lane] for line in observed]
    delays = [delay for delay in range(cycles - 32)
              if all(seen[t] == str(sent[t - delay] ^ (inverted or 0)) for t in range(delay, cycles))]
    label = f"{source} -> {port or 'no output'}"
    if length is None:
        print(f"chain {label}: broken, shift shows {'a delay of ' + str(delays[0]) if delays else 'no pattern'}")
    elif delays != [length]:
        errors.append(f"{label}: {length} flops, but the pattern arrives after {delays or 'no delay'}")
    else:
        print(f"chain {label}: {length} flops{', inverted' if inverted else ''}, pattern seen after {length} cycles")

for error in errors:
    print(f"error: {error}")
if errors:
    fail(f"{len(errors)} errors on {len(chains)} chains in {' '.join(args.netlists)}")
print(f"PASS {NAME}: {len(chains)} chains shift through {sum(c[2] for c in chains)} flops in {' '.join(args.netlists)}")
