#!/usr/bin/env python3
import json
import sys

NAME = "ir_share"
LEVEL_PCT = 1.5
TOTAL_PCT = 3.0


def fail(message):
    print(f"FAIL {NAME}: {message}")
    sys.exit(1)


reports = sys.argv[1:] or ["build/signoff/sga_channel/report.json", "build/signoff/sga_top/report.json"]
if len(reports) != 2:
    fail("give the channel's report and the top's")

# worst static drop of each level
drops = []
for path in reports:
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    value = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        fail(f"no figure ir_drop_pct in {path}")
    drops.append(float(value))
    print(f"{report.get('name', path)}: ir_drop_pct {value}")

# the levels' drops add, so each gets half of the 3% budget
errors = [f"{path} drops {drop:g}%, over {LEVEL_PCT:g}%" for path, drop in zip(reports, drops) if drop > LEVEL_PCT]
if sum(drops) > TOTAL_PCT:
    errors.append(f"the levels drop {sum(drops):g}% together, over {TOTAL_PCT:g}%")
for error in errors:
    print(f"error: {error}")
if errors:
    fail(f"{len(errors)} errors")
print(f"PASS {NAME}: channel {drops[0]:g}% and top {drops[1]:g}%, {sum(drops):g}% together")
