#!/usr/bin/env python3
# Usage: prepare.py INPUT.json OUTPUT.json TOP {DESIGN_PREFIX:MUTANT_PREFIX | PREFIX} ...
import json
import sys

MACROS = {"RM_IHPSG13_1P_512x64_c2_bm_bist": 64, "RM_IHPSG13_1P_512x16_c2_bm_bist": 16}
FLOPS = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe",
         "$dffe": "$dffe", "$adffe": "$adffe", "$aldffe": "$aldffe"}


def binary(value, width=32):
    return format(value, f"0{width}b")


def fail(message):
    sys.exit(f"prepare: {message}")


source, target, top_name = sys.argv[1:4]
prefixes = [argument.split(":") for argument in sys.argv[4:]]

with open(source) as handle:
    design = json.load(handle)
top = design["modules"][top_name]
cells = top["cells"]
netnames = top["netnames"]

bits_used = [bit for cell in cells.values() for net in cell["connections"].values() for bit in net]
bits_used += [bit for net in netnames.values() for bit in net["bits"]]
next_bit = max(bit for bit in bits_used if isinstance(bit, int)) + 1


def new_bit():
    global next_bit
    next_bit += 1
    return next_bit - 1


# clock gates become enables
# The kit's gate latches its enable while the clock is low, so in a model of whole cycles a
# register behind it loads at an edge exactly when GATE or SCE is 1 before that edge.
gated = {}
for name, cell in list(cells.items()):
    if cell["type"] != "sg13g2_slgcp_1":
        continue
    pins = cell["connections"]
    enable = new_bit()
    cells[f"{name}.enable"] = {
        "hide_name": 1, "type": "$or",
        "parameters": {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(1),
                       "B_WIDTH": binary(1), "Y_WIDTH": binary(1)},
        "attributes": {}, "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": pins["GATE"], "B": pins["SCE"], "Y": [enable]},
    }
    gated[pins["GCLK"][0]] = (pins["CLK"][0], enable)
    del cells[name]

converted = 0
for name, cell in list(cells.items()):
    ports = [port for port, net in cell["connections"].items() if any(bit in gated for bit in net)]
    if not ports:
        continue
    if ports != ["CLK"] or cell["type"] not in FLOPS:
        fail(f"gated clock reaches {cell['type']} {name} at {ports}")
    clock, enable = gated[cell["connections"]["CLK"][0]]
    if "EN" in cell["connections"]:
        if cell["parameters"]["EN_POLARITY"] not in ("1", binary(1)):
            fail(f"register {name} has a low enable")
        both = new_bit()
        cells[f"{name}.gate_enable"] = {
            "hide_name": 1, "type": "$and",
            "parameters": {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(1),
                           "B_WIDTH": binary(1), "Y_WIDTH": binary(1)},
            "attributes": {}, "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": cell["connections"]["EN"], "B": [enable], "Y": [both]},
        }
        enable = both
    cell["type"] = FLOPS[cell["type"]]
    cell["parameters"]["EN_POLARITY"] = "1"
    cell["connections"]["CLK"] = [clock]
    cell["connections"]["EN"] = [enable]
    if "port_directions" in cell:
        cell["port_directions"]["EN"] = "input"
    converted += 1
print(f"prepare: {len(gated)} clock gates, {converted} registers behind them")

# macros of the design and the mutant become one pair model
pairs = 0
for design_prefix, mutant_prefix in [pair for pair in prefixes if len(pair) == 2]:
    for name, cell in list(cells.items()):
        if cell["type"] not in MACROS or not name.startswith(design_prefix):
            continue
        twin_name = mutant_prefix + name[len(design_prefix):]
        twin = cells.get(twin_name)
        if twin is None or twin["type"] != cell["type"]:
            fail(f"no copy of macro {name} in the mutant")
        connections = {}
        directions = {}
        for index, instance in enumerate((cell, twin)):
            for port, net in instance["connections"].items():
                connections[f"{port}_{index}"] = net
                directions[f"{port}_{index}"] = "output" if port == "A_DOUT" else "input"
        cells[f"pair.{name}"] = {
            "hide_name": 0, "type": "proof_sram_pair",
            "parameters": {"WIDTH": binary(MACROS[cell["type"]])},
            "attributes": {}, "port_directions": directions, "connections": connections,
        }
        del cells[name]
        del cells[twin_name]
        pairs += 1
left = [name for name, cell in cells.items() if cell["type"] in MACROS]
if left:
    fail(f"macros without a pair: {left}")
print(f"prepare: {pairs} macro pairs")

# registers of the mutant power up as their design counterparts
# Every register starts at zero and loads one free value, the same in both copies, at the first
# edge, unless its reset is asserted then. The first step is therefore one possible power-up
# state, and the steps after it cover every other one.
flop_cell = {}
for name, cell in cells.items():
    if cell["type"] in ("$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr"):
        for index, bit in enumerate(cell["connections"]["Q"]):
            flop_cell[bit] = (name, index)

named = {}
for net_name, net in netnames.items():
    for index, bit in enumerate(net["bits"]):
        if isinstance(bit, int):
            named.setdefault(bit, []).append((net_name, index))


def twin_bit(bit, design_prefix, mutant_prefix):
    for net_name, index in named.get(bit, []):
        if not net_name.startswith(design_prefix):
            continue
        twin_net = netnames.get(mutant_prefix + net_name[len(design_prefix):])
        if twin_net and index < len(twin_net["bits"]) and twin_net["bits"][index] in flop_cell:
            return twin_net["bits"][index]
    return None


initial = new_bit()
cells["initial_step"] = {
    "hide_name": 0, "type": "$initstate", "parameters": {}, "attributes": {},
    "port_directions": {"Y": "output"}, "connections": {"Y": [initial]},
}


def load_at_start(name, start):
    cell = cells[name]
    width = len(start)
    loaded = [new_bit() for _ in range(width)]
    cells[f"{name}.start"] = {
        "hide_name": 1, "type": "$mux", "parameters": {"WIDTH": binary(width)}, "attributes": {},
        "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
        "connections": {"A": cell["connections"]["D"], "B": start, "S": [initial], "Y": loaded},
    }
    cell["connections"]["D"] = loaded
    netnames[f"{name}.zero"] = {"hide_name": 1, "bits": cell["connections"]["Q"],
                                "attributes": {"init": "0" * width}}
    if "EN" in cell["connections"]:
        if cell["parameters"].get("EN_POLARITY") not in ("1", binary(1)):
            fail(f"register {name} has a low enable")
        enable = new_bit()
        cells[f"{name}.start_enable"] = {
            "hide_name": 1, "type": "$or",
            "parameters": {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(1),
                           "B_WIDTH": binary(1), "Y_WIDTH": binary(1)},
            "attributes": {}, "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": cell["connections"]["EN"], "B": [initial], "Y": [enable]},
        }
        cell["connections"]["EN"] = [enable]


def copy_of(name, prefix):
    return any(net_name.startswith(prefix)
               for bit in cells[name]["connections"]["Q"] for net_name, _ in named.get(bit, []))


def start_value(name, width):
    start = [new_bit() for _ in range(width)]
    cells[f"{name}.power_up"] = {
        "hide_name": 1, "type": "$anyseq", "parameters": {"WIDTH": binary(width)},
        "attributes": {}, "port_directions": {"Y": "output"}, "connections": {"Y": start},
    }
    return start


flops = [name for name, cell in cells.items()
         if cell["type"] in ("$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe")]
started = set()
paired = 0
for design_prefix, mutant_prefix in [pair for pair in prefixes if len(pair) == 2]:
    for name in flops:
        if name in started or not copy_of(name, design_prefix):
            continue
        width = len(cells[name]["connections"]["Q"])
        twins = [twin_bit(bit, design_prefix, mutant_prefix) for bit in cells[name]["connections"]["Q"]]
        twin_names = {flop_cell[bit][0] for bit in twins if bit is not None}
        twin_name = twin_names.pop() if len(twin_names) == 1 else None
        if twin_name is None or twin_name in started or None in twins \
                or [flop_cell[bit][1] for bit in twins] != list(range(width)) \
                or len(cells[twin_name]["connections"]["Q"]) != width:
            continue
        start = start_value(name, width)
        load_at_start(name, start)
        load_at_start(twin_name, start)
        started.update((name, twin_name))
        paired += width

alone = 0
for name in flops:
    if name in started or not any(copy_of(name, prefix) for pair in prefixes for prefix in pair):
        continue
    width = len(cells[name]["connections"]["Q"])
    load_at_start(name, start_value(name, width))
    started.add(name)
    alone += width
print(f"prepare: {paired} register bits power up alike in both copies, {alone} alone")

with open(target, "w") as handle:
    json.dump(design, handle)
