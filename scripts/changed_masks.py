#!/usr/bin/env python3
# =============================================================================
# changed_masks.py  Layers whose shapes differ between two routed DEFs
# =============================================================================

import re
import sys
from collections import defaultdict


def fail(message):
    sys.exit(f"changed_masks: {message}")


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = re.search(rf"^END {name}", text, re.M)
    if not start or not end:
        fail(f"no {name} section")
    return text[start.end():end.start()]


def wiring(path):
    """Each net's routed shapes by layer, and each cell's master and place"""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    nets = {}
    for block in section(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)", block)
        if not match:
            continue
        shapes = defaultdict(list)
        layer = None
        for token in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)|\(\s*([\d*]+)\s+([\d*]+)(?:\s+[\d*]+)?\s*\)|\b(\w+)\b", block):
            if token.group(1):
                layer = token.group(1)
                shapes[layer].append(["wire"])
            elif token.group(2) and layer:
                shapes[layer][-1].append((token.group(2), token.group(3)))
            elif token.group(4) and layer and token.group(4) not in ("MASK", "RECT", "VIRTUAL", "SHAPE"):
                shapes[layer][-1].append(token.group(4))
        nets[match.group(1)] = {layer: sorted(map(str, entries)) for layer, entries in shapes.items()}
    cells = {}
    for block in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", block, re.S)
        if match:
            cells[match.group(1)] = match.groups()[1:]
    return nets, cells


if len(sys.argv) != 3:
    fail("usage: changed_masks.py START.def FINAL.def")
start_nets, start_cells = wiring(sys.argv[1])
final_nets, final_cells = wiring(sys.argv[2])
if not start_nets or not final_nets:
    fail("a DEF holds no routed net")

changed_nets = []
layers = defaultdict(set)
for name in sorted(set(start_nets) | set(final_nets)):
    before = start_nets.get(name, {})
    after = final_nets.get(name, {})
    if before == after:
        continue
    changed_nets.append(name)
    for layer in set(before) | set(after):
        if before.get(layer) != after.get(layer):
            layers[layer].add(name)

cells_changed = sorted(name for name in set(start_cells) | set(final_cells)
                       if start_cells.get(name) != final_cells.get(name))

print(f"changed_masks: {len(changed_nets)} nets with changed wiring, {len(cells_changed)} cells changed in master or place")
for layer in sorted(layers, key=lambda name: (re.sub(r"\d", "", name), int(re.sub(r"\D", "", name) or 0))):
    print(f"  {layer:<18} {len(layers[layer]):>4} nets")
for name in cells_changed[:10]:
    print(f"  cell {name}: {start_cells.get(name)} -> {final_cells.get(name)}")
