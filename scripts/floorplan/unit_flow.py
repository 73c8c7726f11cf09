#!/usr/bin/env python3
"""Area of each unit and bus widths between units, from unit_measure.tcl's output."""
import argparse
import collections
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("measure", help="folder written by scripts/floorplan/unit_measure.tcl")
args = parser.parse_args()

design = json.load(open(f"{args.measure}/top.json"))
top = design["modules"]["urm"]

# local cells and area of every module copy, keyed by its instance path
local_area = {}
local_cells = {}
module = None
for line in open(f"{args.measure}/unit_area.txt"):
    match = re.match(r"=== (\S+) ===", line)
    if match:
        module = match.group(1)
        continue
    match = re.match(r"\s+(\d+)\s+\S+\s+cells$", line)
    if match and module is not None and module not in local_cells:
        local_cells[module] = int(match.group(1))
    match = re.match(r"\s+Chip area for module '\\?(\S+)': ([\d.]+)", line)
    if match:
        local_area[match.group(1)] = float(match.group(2))
if not local_area:
    sys.exit("no module areas in unit_area.txt")


def unit_of(instance):
    return re.sub(r"\[\d+\]", "[]", instance).replace("g_channel[].u_intake", "intakes")


units = collections.defaultdict(float)
unit_cells = collections.Counter()
counted = 0.0
for name, area in local_area.items():
    path = name.split("$", 1)[1] if "$" in name else ""
    parts = path.split(".")
    if len(parts) < 2:
        continue
    instance = parts[1]
    if instance.startswith("g_channel"):
        instance = ".".join(parts[1:3])
    units[unit_of(instance)] += area
    unit_cells[unit_of(instance)] += local_cells.get(name, 0)
    counted += area

# Bus widths: every bit of a top-level net counts once for each pair of
# driving and loading units.
drivers = {}
loads = collections.defaultdict(set)
for instance, cell in top["cells"].items():
    for port, bits in cell["connections"].items():
        direction = cell["port_directions"].get(port, "input")
        for bit in bits:
            if not isinstance(bit, int):
                continue
            if direction == "output":
                drivers[bit] = instance
            else:
                loads[bit].add(instance)
for port, info in top["ports"].items():
    for bit in info["bits"]:
        if not isinstance(bit, int):
            continue
        if info["direction"] == "input":
            drivers[bit] = "ports"
        else:
            loads[bit].add("ports")

buses = collections.Counter()
for bit, driver in drivers.items():
    for load in loads[bit]:
        source = unit_of(driver) if driver != "ports" else "ports"
        sink = unit_of(load) if load != "ports" else "ports"
        if source != sink:
            buses[(source, sink)] += 1

print("Unit cells and areas (um2, slow-corner mapping, hierarchy kept)")
for unit, area in sorted(units.items(), key=lambda item: -item[1]):
    print(f"  {unit:32s} {unit_cells[unit]:8d} {area:12.0f}")
print(f"  {'total':32s} {sum(unit_cells.values()):8d} {counted:12.0f}")
print()
print("Buses between units (bits, driver to load)")
for (source, sink), width in sorted(buses.items(), key=lambda item: -item[1]):
    print(f"  {source:28s} -> {sink:28s} {width:6d}")
