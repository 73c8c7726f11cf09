# Feed points for static IR: the west and east ends of every met5 strap
import os
import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

lines = []
for name in ("vccd1", "vssd1"):
    net = block.findNet(name)
    if net is None:
        sys.exit(f"no supply net {name}")
    points = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "met5":
                continue
            if box.getDX() <= box.getDY():
                continue
            y = (box.yMin() + box.yMax()) / 2 / dbu
            points += [(box.xMin() / dbu + 1.0, y), (box.xMax() / dbu - 1.0, y)]
    if not points:
        sys.exit(f"{name} has no horizontal met5 strap")
    points.sort(key=lambda point: (point[1], point[0]))
    entries = ", ".join(f'["met5", {x:.2f}, {y:.2f}]' for x, y in points)
    lines.append(f"sources.{name} = [{entries}]")
    print(f"{name}: {len(points) // 2} straps", file=sys.stderr)

print("\n".join(lines))
