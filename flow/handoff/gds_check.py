#!/usr/bin/env python3
"""Checks that the block's GDS holds every cell it places, SRAMs included."""
# Seen to fail on a copy of route-1's GDS with the 32x512 SRAM cell cleared,
# which left the macro empty and its subcells as extra top cells.
import argparse
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("netlist", help="the block's netlist, for the count of each macro")
parser.add_argument("masters", nargs="+", help="macro cell names")
arguments = parser.parse_args()

layout = kdb.Layout()
layout.read(arguments.gds)
problems = []

tops = [cell.name for cell in layout.top_cells()]
if tops != ["urm"]:
    problems.append(f"top cells are {tops}, expected urm alone")
top = layout.cell("urm")

# A cell that came without its own GDS is written as an empty shell.
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.bbox().empty():
        problems.append(f"{cell.name} is empty")

with open(arguments.netlist) as handle:
    netlist = handle.read()
for master in arguments.masters:
    expected = len(re.findall(rf"^\s*{re.escape(master)}\s", netlist, re.MULTILINE))
    cell = layout.cell(master)
    if cell is None:
        problems.append(f"{master} is missing")
        continue
    placed = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    print(f"{master}: {placed} placed, {expected} in the netlist, {shapes} shapes in its own cell")
    if expected == 0 or placed != expected:
        problems.append(f"{master} is placed {placed} times, the netlist has {expected}")
    if shapes == 0:
        problems.append(f"{master} has no shapes of its own")

for problem in problems:
    print(f"FAIL: {problem}")
if problems:
    sys.exit(1)
print(f"{arguments.gds}: {len(list(top.called_cells()))} cells under urm, none empty")
