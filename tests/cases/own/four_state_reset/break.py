#!/usr/bin/env python3
import re
import sys

# copy a netlist with the reset of the flop that drives NET tied off
source, net, target = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()

cell = re.compile(r"(sg13g2_dfrbp\w*\s+\S+\s*\((?:(?!\);).)*?\.Q\(" + re.escape(net) + r"\)(?:(?!\);).)*?\.RESET_B\()([^)]*)\)", re.S)
text, count = cell.subn(r"\g<1>1'b1)", text, count=1)
if count != 1:
    sys.exit(f"no reset flop drives {net} in {source}")

with open(target, "w") as handle:
    handle.write(text)
