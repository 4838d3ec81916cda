#!/usr/bin/env python3
import json
import re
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

# worst static drop of each rail at each level, from the items of sign-off's ir check
levels = []
for path in reports:
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        fail(f"no ir check in {path}")
    rails = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        net = item["name"].split("/", 1)[1]
        value = re.match(r"\s*(-?[\d.]+(?:e-?\d+)?) %", item.get("text", ""))
        if item.get("status") == "error" or not value:
            fail(f"no drop measured on {net} in {path}: {item.get('text', '')}")
        rails[net] = float(value.group(1))
    if not rails:
        fail(f"the ir check of {path} measured no rail ({check.get('status')})")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)) or abs(figure - max(rails.values())) > 1e-3:
        fail(f"{path}: figure ir_drop_pct {figure} is not the worst rail's drop {max(rails.values()):g}")
    levels.append((report.get("name", path), rails))
    print(f"{levels[-1][0]}: " + ", ".join(f"{net} {drop:g}%" for net, drop in sorted(rails.items())))

# The levels' drops add on each rail. The plan gives each level half of the 3%.
(channel, channel_rails), (top, top_rails) = levels
errors = []
if channel_rails.keys() != top_rails.keys():
    errors.append(f"the levels' rails differ: {sorted(channel_rails)} and {sorted(top_rails)}")
for name, rails in levels:
    errors += [f"{name} drops {drop:g}% on {net}, over {LEVEL_PCT:g}%" for net, drop in rails.items() if drop > LEVEL_PCT]
totals = {net: channel_rails[net] + top_rails[net] for net in channel_rails.keys() & top_rails.keys()}
for net, total in sorted(totals.items()):
    print(f"{net}: {channel_rails[net]:g}% + {top_rails[net]:g}% = {total:g}%")
    if total > TOTAL_PCT:
        errors.append(f"the levels drop {total:g}% together on {net}, over {TOTAL_PCT:g}%")
for error in errors:
    print(f"error: {error}")
if errors:
    fail(f"{len(errors)} errors")
print(f"PASS {NAME}: " + ", ".join(f"{net} {total:g}%" for net, total in sorted(totals.items()))
      + f" over both levels, within {TOTAL_PCT:g}%")
