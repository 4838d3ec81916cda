#!/usr/bin/env python3
import collections
import os
import re
import sys

NAME = "macro_list"
EXPECTED = {
    "sga_channel": {"RM_IHPSG13_1P_512x64_c2_bm_bist": 4},
    "sga_top": {"RM_IHPSG13_1P_512x16_c2_bm_bist": 2, "sga_channel": 4},
}
WITHDRAWN = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}

paths = sys.argv[1:] or ["build/sga_channel/results/ihp-sg13g2/sga_channel/base/1_2_yosys.v",
                         "build/sga_top/results/ihp-sg13g2/sga_top/base/1_2_yosys.v"]


def fail(message):
    print(f"FAIL {NAME}: {message}")
    sys.exit(1)


# instances of each module
modules = {}
for path in paths:
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith(("//", "(*", "`")):
                continue
            if words[0] == "module":
                current = re.match(r"\s*module\s+([\w$]+)", line).group(1)
                if current in modules:
                    fail(f"module {current} defined twice ({path}:{number})")
                modules[current] = collections.Counter()
            elif words[0] == "endmodule":
                current = None
            elif current and words[0] not in KEYWORDS and re.match(r"\s*[A-Za-z_][\w$]*\s+(\\\S+|[\w$]+)\s*\(", line):
                modules[current][words[0]] += 1

# leaf cells of each level, through any submodules, with sga_channel kept whole at the top
def leaves(name, stop):
    total = collections.Counter()
    for master, count in modules[name].items():
        if master in modules and master != stop:
            for leaf, inner in leaves(master, stop).items():
                total[leaf] += count * inner
        else:
            total[master] += count
    return total


errors = []
report = []
for level, expected in EXPECTED.items():
    if level not in modules:
        errors.append(f"no module {level} in {' '.join(paths)}")
        continue
    found = leaves(level, "sga_channel" if level == "sga_top" else None)
    if sum(found.values()) == 0:
        errors.append(f"{level} has no instances")
    macros = {master: count for master, count in found.items() if not master.startswith("sg13g2_")}
    report.append(f"{level}: " + ", ".join(f"{count} {master}" for master, count in sorted(macros.items())))
    if WITHDRAWN in macros:
        errors.append(f"{level} instances the withdrawn {WITHDRAWN} ({macros[WITHDRAWN]})")
    for master, count in sorted(macros.items()):
        if master not in expected:
            errors.append(f"{level} instances {count} {master}, which is not listed")
    for master, count in sorted(expected.items()):
        if macros.get(master, 0) != count:
            errors.append(f"{level} has {macros.get(master, 0)} {master}, expected {count}")

for line in report:
    print(line)
for line in errors:
    print(f"error: {line}")
if errors:
    fail(f"{len(errors)} errors in {' '.join(paths)}")
print(f"PASS {NAME}: only the listed macros, in the expected counts, in {' '.join(paths)}")
