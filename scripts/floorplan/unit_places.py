# Where each unit's flops landed: centroid and the middle 80% span, by unit
import collections
import json
import re
import sys

from openroad import Design, Tech

database, measure = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
units = block.getDbUnitsPerMicron()

# flops named after a top-level wire belong to the unit that drives it
top = json.load(open(f"{measure}/top.json"))["modules"]["urm"]
bit_driver = {}
for instance, cell in top["cells"].items():
    for port, bits in cell["connections"].items():
        if cell["port_directions"].get(port) == "output":
            for bit in bits:
                bit_driver[bit] = instance
wire_unit = {}
for name, info in top["netnames"].items():
    drivers = {bit_driver.get(bit) for bit in info["bits"]} - {None}
    if len(drivers) == 1:
        wire_unit[name] = drivers.pop()


def unit_of(name):
    name = name.replace("\\", "")
    head = name.split(".")[0]
    if head.startswith("g_channel"):
        return "intakes"
    if head.startswith("u_"):
        return head
    wire = re.sub(r"(\[\d+\])?\$.*$", "", head)
    return wire_unit.get(wire, "top")


points = collections.defaultdict(list)
for inst in block.getInsts():
    if "DFF" not in inst.getName() and "dff" not in inst.getMaster().getName():
        continue
    box = inst.getBBox()
    points[unit_of(inst.getName())].append(((box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units))


def span(values):
    values = sorted(values)
    return values[len(values) // 10], values[len(values) * 9 // 10]


print(f"{'unit':28s} {'flops':>6s} {'centre x, y (um)':>18s} {'x span 10-90%':>16s} {'y span 10-90%':>16s}")
for unit, found in sorted(points.items(), key=lambda item: -len(item[1])):
    xs = [point[0] for point in found]
    ys = [point[1] for point in found]
    x_low, x_high = span(xs)
    y_low, y_high = span(ys)
    print(f"{unit:28s} {len(found):6d} {sum(xs) / len(xs):8.0f} {sum(ys) / len(ys):8.0f} {x_low:7.0f} {x_high:7.0f}  {y_low:7.0f} {y_high:7.0f}")
