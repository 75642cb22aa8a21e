#!/usr/bin/env python3
# =============================================================================
# feed_table.py  Drop table of the feed study
# =============================================================================

import json
import os
import re
import sys

RAILS      = ("VDD", "VSS")
WORKLOADS  = ("func", "bist")
TOP_LIMIT  = 2.0
SUM_LIMIT  = 3.0


def fail(message):
    sys.exit(f"feed_table: {message}")


def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        return path, json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def rail_drops(folder):
    path, report = read_report(folder)
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{path} holds no ir check")
    drops = {}
    for item in check.get("items", []):
        found = re.match(r"drop/(\w+)$", item.get("name", ""))
        value = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if found and value:
            drops[found.group(1)] = float(value.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        fail(f"{path} gives no drop on {' '.join(missing)}")
    return drops


def bump_rows(power_toml):
    try:
        text = open(power_toml).read()
    except OSError as error:
        fail(f"cannot read {power_toml}: {error}")
    rows = {}
    for rail in RAILS:
        block = re.search(rf"sources\.{rail} = \[(.*?)^\]", text, re.M | re.S)
        if not block:
            fail(f"{power_toml} has no sources of {rail}")
        points = re.findall(r'\["M9", ([0-9.]+), ([0-9.]+)\]', block.group(1))
        first_x = points[0][0]
        ys = [float(y) for x, y in points if x == first_x]
        rows[rail] = (len(ys) // 5, min(ys))
    return rows


USAGE = """usage: feed_table.py table FEED_DIR TILE_FUNC_RUN TILE_BIST_RUN LEVELS OFFSETS
       feed_table.py judged RUN_FOLDER"""


# A study run whose drop is over its limit ends with a failed verdict: it
# counts as judged when power passed and the drop was read on both rails
def judged(folder):
    path, report = read_report(folder)
    checks = report.get("checks", {})
    if checks.get("power", {}).get("status") != "pass":
        fail(f"{path}: the power check did not pass")
    if checks.get("ir", {}).get("status") not in ("pass", "fail"):
        fail(f"{path}: the ir check ended as {checks.get('ir', {}).get('status')}")
    drops = rail_drops(folder)
    print(f"feed_table: {folder} judged, drop " + ", ".join(f"{rail} {drops[rail]:.2f}%" for rail in RAILS))


if len(sys.argv) == 3 and sys.argv[1] == "judged":
    judged(sys.argv[2])
    sys.exit(0)
if len(sys.argv) != 7 or sys.argv[1] != "table":
    fail(USAGE)
feed_dir, tile_func, tile_bist, levels, offsets = sys.argv[2:]
tile = {"func": rail_drops(tile_func), "bist": rail_drops(tile_bist)}

print(f"tile    func VDD {tile['func']['VDD']:.2f}%  VSS {tile['func']['VSS']:.2f}%   "
      f"bist VDD {tile['bist']['VDD']:.2f}%  VSS {tile['bist']['VSS']:.2f}%")
header = f"{'level':24} {'offset':>6} {'rows VDD/VSS':>16}"
for workload in WORKLOADS:
    header += f" {workload + ' VDD':>9} {workload + ' VSS':>9} {workload + ' sum':>12}"
header += "  verdict"
print(header)
misses = 0
for level in levels.split():
    for offset in offsets.split():
        run = os.path.join(feed_dir, f"{level}_{offset}")
        rows = bump_rows(run + ".power.toml")
        line = f"{level:24} {offset:>6} {rows['VDD'][0]:>3} from {rows['VDD'][1]:<5g}/{rows['VSS'][0]} from {rows['VSS'][1]:<5g}"
        verdict = "pass"
        for workload in WORKLOADS:
            top = rail_drops(os.path.join(run, workload))
            sums = {rail: top[rail] + tile[workload][rail] for rail in RAILS}
            worse = max(RAILS, key=lambda rail: sums[rail])
            line += f" {top['VDD']:>8.2f}% {top['VSS']:>8.2f}% {sums[worse]:>6.2f}% {worse}"
            if max(top.values()) > TOP_LIMIT or max(sums.values()) > SUM_LIMIT:
                verdict = "over"
        if verdict != "pass":
            misses += 1
        print(line + "  " + verdict)
print(f"{misses} level and offset pairs over a limit ({TOP_LIMIT}% top, {SUM_LIMIT}% in all)")
