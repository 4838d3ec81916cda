#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

NAME = "antenna_strict"
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
MAX_THREADS = 4

# The kit's deck excuses a whole net once a diode joins it at any level. In the copy,
# each level's area counts unless a diode joins the gate by that level already.
STRICT_EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]

# cumulative ratio that each step of the deck compares
RATIO_TAGS = {"Ant.a": "ratio", "Ant.c": "ratio"}
for level, tag in [("Metal1", "m1_ratio"), ("Metal2", "sum_m1_m2"), ("Metal3", "sum_m1_m3"),
                   ("Metal4", "sum_m1_m4"), ("Metal5", "sum_m1_m5"), ("TopMetal1", "sum_m1_tm1"),
                   ("TopMetal2", "sum_m1_tm2")]:
    RATIO_TAGS[f"Ant.b_{level}"] = tag
    RATIO_TAGS[f"Ant.e_{level}"] = tag
for level, tag in [("Via1", "sum_v1"), ("Via2", "sum_v1_v2"), ("Via3", "sum_v1_v3"), ("Via4", "sum_v1_v4"),
                   ("TopVia1", "sum_v1_tv1"), ("TopVia2", "sum_v1_tv2")]:
    RATIO_TAGS[f"Ant.d_{level}"] = tag
    RATIO_TAGS[f"Ant.f_{level}"] = tag
EXPECTED_RULES = set(RATIO_TAGS) | {"Ant.g", "Ant.h", "Ant.i"}

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("topcell")
parser.add_argument("--build", help="folder for the deck copy, log and report")
parser.add_argument("--threads", type=int, default=MAX_THREADS)
parser.add_argument("--tolerated-ratio", type=float, default=220.0)
parser.add_argument("--tolerated-limit", type=float, default=200.0,
                    help="rule limit to which the tolerated ratio applies")
parser.add_argument("--report", help="parse this report and run nothing")
args = parser.parse_args()
topcell = args.topcell


def fail(message):
    print(f"FAIL {NAME} {topcell}: {message}")
    sys.exit(1)


def make_deck(path):
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    decks = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
    kit_deck = os.path.join(decks, "antenna.drc")
    if not os.path.isfile(kit_deck):
        fail(f"no antenna deck at {kit_deck}")
    with open(kit_deck, encoding="utf-8") as handle:
        lines = handle.read().split("\n")

    # Each edit is made once a line, as sed does, and must hit exactly once. A kit
    # deck that has changed would otherwise give the lenient check under this name.
    hits = [0] * len(STRICT_EDITS)
    script_dirs = 0
    for number, line in enumerate(lines):
        for index, (old, new) in enumerate(STRICT_EDITS):
            if old in line:
                line = line.replace(old, new, 1)
                hits[index] += 1
        if re.match(r"^ *script_dir = ", line):
            line = f"script_dir = '{decks}'"
            script_dirs += 1
        lines[number] = line
    for (old, _), count in zip(STRICT_EDITS, hits):
        if count != 1:
            fail(f"kit deck has {count} places for the edit of '{old}', expected 1")
    if script_dirs != 1:
        fail(f"kit deck has {script_dirs} script_dir settings, expected 1")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines))


def run_deck(build):
    gds = os.path.abspath(args.gds)
    if not os.path.isfile(gds):
        fail(f"missing layout {args.gds}")
    klayout = shutil.which("klayout")
    if not klayout:
        fail("no klayout on PATH")
    os.makedirs(build, exist_ok=True)
    deck = os.path.join(build, "strict_antenna.drc")
    report = os.path.join(build, "antenna.lyrdb")
    log = os.path.join(build, "klayout.log")
    make_deck(deck)
    if os.path.exists(report):
        os.remove(report)

    threads = max(1, min(args.threads, MAX_THREADS))
    command = [klayout, "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={topcell}",
               "-rd", f"report={report}", "-rd", f"threads={threads}", "-rd", "run_mode=deep"]
    print(" ".join(command))
    start = time.monotonic()
    with open(log, "w", encoding="utf-8") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
    minutes = (time.monotonic() - start) / 60
    print(f"klayout ran {minutes:.1f} min on {threads} threads, exit {status}, log {log}")
    if status != 0:
        fail(f"klayout exited {status}, see {log}")

    # klayout exits 0 after an error in the deck's clean-up, an unwritable report among them
    with open(log, encoding="utf-8", errors="replace") as handle:
        errors = [line.strip() for line in handle if line.startswith("ERROR")]
    if errors:
        fail(f"klayout reported {errors[0]}")
    return report


def limit_of(description):
    found = re.search(r"[=:]\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$", description or "")
    return float(found.group(1)) if found else None


def bounds(points):
    numbers = [float(value) for value in re.findall(r"-?[0-9]+(?:\.[0-9]+)?(?:e-?[0-9]+)?", points)]
    if len(numbers) < 2:
        return points.strip()
    xs, ys = numbers[0::2], numbers[1::2]
    return f"({min(xs):.3f} {min(ys):.3f}) ({max(xs):.3f} {max(ys):.3f})"


build = os.path.abspath(args.build or os.path.join(ROOT, "build", "own", NAME, topcell))
report = args.report or run_deck(build)
if not os.path.isfile(report):
    fail(f"klayout wrote no report {report}")
try:
    database = ElementTree.parse(report).getroot()
except ElementTree.ParseError as error:
    fail(f"cannot parse {report}: {error}")

# every rule of the deck declared, so the run reached its end
limits = {}
for category in database.iter("category"):
    name = category.findtext("name")
    if name:
        limits[name] = limit_of(category.findtext("description"))
missing = EXPECTED_RULES - set(limits)
if missing:
    fail(f"report lacks the rules {' '.join(sorted(missing))}, so the deck did not finish")
report_top = database.findtext("top-cell")
if report_top != topcell:
    fail(f"report is of top cell {report_top}")

items = database.find("items")
if items is None:
    fail(f"report {report} has no item list")
over = tolerated = unread = 0
over_nets = set()
tolerated_nets = set()
counts = {}
for item in items.iter("item"):
    rule = (item.findtext("category") or "").strip("'")
    cell = item.findtext("cell") or "?"
    tags = {}
    place = None
    for value in item.iter("value"):
        text = value.text or ""
        tagged = re.match(r"\[#(\w+)\]\s*\w+:\s*(\S+)", text)
        if tagged:
            tags[tagged.group(1)] = tagged.group(2)
        elif place is None and ":" in text:
            kind, points = text.split(":", 1)
            place = f"{kind} {bounds(points)}" if re.search(r"[0-9]", points) else text
    where = f"{place or 'no location'} in {cell}"

    # Every gate shape of a net, at every level above, is an item of its own, all
    # with the same per-layer ratios. Those ratios stand for the net in the counts.
    net = (cell, tuple(sorted((tag, text) for tag, text in tags.items() if not tag.startswith("sum_"))))

    # a ratio of the rule's own step, else the item fails unread
    limit = limits.get(rule)
    ratio = None
    if rule in RATIO_TAGS and RATIO_TAGS[rule] in tags:
        try:
            ratio = float(tags[RATIO_TAGS[rule]])
        except ValueError:
            ratio = None
    if ratio is None or limit is None:
        verdict = "no ratio read"
        unread += 1
    elif limit == args.tolerated_limit and ratio <= args.tolerated_ratio:
        verdict = "tolerated"
        tolerated += 1
        tolerated_nets.add(net)
    else:
        verdict = "over"
        over += 1
        over_nets.add(net)
    counts[rule] = counts.get(rule, 0) + 1
    ratio_text = f"ratio {ratio:.2f} limit {limit:g}" if ratio is not None and limit is not None else "ratio unknown"
    print(f"  {rule} {ratio_text} at {where}: {verdict}")

print("items by rule: " + (", ".join(f"{rule} {count}" for rule, count in sorted(counts.items())) or "none"))
summary = (f"{over} items over the tolerated ratio on {len(over_nets)} nets, {unread} items without a ratio,"
           f" {tolerated} tolerated items (ratio up to {args.tolerated_ratio:g} on rules of {args.tolerated_limit:g})"
           f" on {len(tolerated_nets)} nets, report {report}")
if over or unread:
    fail(summary)
print(f"PASS {NAME} {topcell}: {summary}")
