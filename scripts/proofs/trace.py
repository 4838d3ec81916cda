#!/usr/bin/env python3
# Usage: trace.py TRACE.vcd SIGNAL ... (paths below the top scope, as in the trace)
import sys


def read_vcd(path):
    codes = {}
    scope = []
    steps = {}
    values = {}
    step_code = None
    with open(path) as handle:
        tokens = handle.read().split()
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "$scope":
            scope.append(tokens[position + 2])
            position += 4
        elif token == "$upscope":
            scope.pop()
            position += 2
        elif token == "$var":
            code, name = tokens[position + 3], tokens[position + 4]
            codes.setdefault(code, []).append(".".join(scope[1:] + [name]))
            if name == "smt_step":
                step_code = code
            position = tokens.index("$end", position) + 1
        elif token.startswith("$"):
            position = tokens.index("$end", position) + 1
        elif token.startswith("#"):
            if step_code in values:
                steps[int(values[step_code], 2)] = dict(values)
            position += 1
        elif token[0] in "bB":
            values[tokens[position + 1]] = token[1:]
            position += 2
        else:
            values[token[1:]] = token[0]
            position += 1
    if step_code in values:
        steps[int(values[step_code], 2)] = dict(values)
    names = {name: code for code, aliases in codes.items() for name in aliases}
    return names, [steps[number] for number in sorted(steps)]


def show(bits):
    if bits is None:
        return "-"
    if any(bit not in "01" for bit in bits):
        return bits
    value = int(bits, 2)
    return str(value) if len(bits) == 1 else hex(value)


names, steps = read_vcd(sys.argv[1])
signals = sys.argv[2:]
missing = [signal for signal in signals if signal not in names]
if missing:
    sys.exit(f"trace: no signal {', '.join(missing)}")
print("step " + " ".join(signals))
for number, values in enumerate(steps):
    print(f"{number:4d} " + " ".join(show(values.get(names[signal])) for signal in signals))
