#!/usr/bin/env python3
# =============================================================================
# grade_design.py  Design description of a speed grade
# =============================================================================

# A grade other than 1000 takes release 1.1's RTL and bench from the patched
# copy and the core period of its constraints, at which the sign-off
# command runs every bench (+period_ns). The files that the patch adds join
# the design's own files where the design is the patched top, and the
# bench's files otherwise.

import json
import re
import sys


def fail(message):
    sys.exit(f"grade_design: {message}")


if len(sys.argv) != 6:
    fail("usage: grade_design.py DESIGN.json PATCHED_TOP.json SOURCE GRADE.sdc OUT.json")
design_path, patched_path, source, grade_sdc, out_path = sys.argv[1:]

try:
    design  = json.load(open(design_path))
    patched = json.load(open(patched_path))
    release = json.load(open("design.json"))
    text    = open(grade_sdc).read()
except (OSError, ValueError) as error:
    fail(str(error))

found = re.search(r"^set core_period\s+(\d+)\s*$", text, re.M)
if not found:
    fail(f"{grade_sdc} sets no core_period")
period_ns = int(found.group(1)) / 1000.0


def moved(path):
    if path.startswith("rtl/") or path.startswith("tb/tcam_"):
        return f"{source}/{path}"
    return path


release_files = set(release["files"])
new_files = [path for path in patched["files"] if not path.startswith(source + "/") or
             path[len(source) + 1:] not in release_files]
if not new_files:
    fail(f"{patched_path} adds no file to the release's")

design["files"] = [moved(path) for path in design["files"]]
if design["top"] == patched["top"]:
    design["files"] += [path for path in new_files if path not in design["files"]]

bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
if design["top"] != patched["top"]:
    first_bench = next(i for i, path in enumerate(bench["files"]) if "/tb/" in path)
    bench["files"][first_bench:first_bench] = [path for path in new_files if path not in bench["files"]]
design["model"] = moved(design["model"])

core_clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
if len(core_clocks) != 1:
    fail(f"{design_path} has no single core_clk")
core_clocks[0]["period_ns"] = period_ns
core_clocks[0]["target_ns"] = period_ns

with open(out_path, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
