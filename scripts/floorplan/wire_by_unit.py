"""Half-perimeter wire of a placed database by unit, run inside OpenROAD:

    DATABASE=build/urm/3_2_repair.odb openroad -python -no_splash -exit scripts/floorplan/wire_by_unit.py

The flat netlist keeps unit names only on registers and macros, so each
combinational cell takes the unit of the nearest register that it feeds
(through combinational cells only), and, in the second column, of the
nearest register that feeds it. A net's wire counts to its driver's unit,
and a cell counts to the unit of the register that it feeds.
Pool registers are split by table, since the pool's tables are what the
figure is for. SPLIT names further units to split by register group:

    SPLIT="u_uplink_reader u_completion_queue" DATABASE=... openroad -python ..."""
import collections
import os
import re
import sys

from openroad import Design, Tech

SEQUENTIAL = re.compile(r"__(s?df|s?dl|edf|sdlclkp|dlclkp|conb)")
SUPPLY_OR_CLOCK = ("POWER", "GROUND", "CLOCK")
split_units = os.environ.get("SPLIT", "").split()

tech = Tech()
design = Design(tech)
design.readDb(os.environ["DATABASE"])
block = design.getBlock()


def unit_of(name):
    name = name.replace("\\", "")
    if "." not in name:
        return "top:" + re.sub(r"[\[\]\d$_].*$", "", name)
    unit, rest = name.split(".", 1)
    if unit.startswith("g_channel"):
        return "intake"
    if unit == "u_page_pool":
        table = re.sub(r"[\[\]\d$_].*$", "", rest)
        return "pool tables" if table == "g" else "pool " + table
    if unit in split_units:
        return unit + " " + re.sub(r"\[\d+\]", "[*]", rest.split("$")[0])
    return unit


def signal_nets(inst):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and net.getSigType() not in SUPPLY_OR_CLOCK:
            yield iterm, net


# registers and macros keep their names
anchors = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or SEQUENTIAL.search(master.getName()):
        anchors[inst.getName()] = unit_of(inst.getName())
if not anchors:
    sys.exit("no registers found")


def spread(towards_loads):
    unit = dict(anchors)
    front = [block.findInst(name) for name in anchors]
    while front:
        following = []
        for inst in front:
            for iterm, net in signal_nets(inst):
                if iterm.isOutputSignal() != towards_loads:
                    continue
                for other in net.getITerms():
                    neighbour = other.getInst()
                    if other.isOutputSignal() == towards_loads or neighbour.getName() in unit:
                        continue
                    unit[neighbour.getName()] = unit[inst.getName()]
                    following.append(neighbour)
        front = following
    return unit


fed_from = spread(towards_loads=True)
feeding = spread(towards_loads=False)


def half_perimeter(net):
    xs = []
    ys = []
    for iterm in net.getITerms():
        box = iterm.getInst().getBBox()
        xs.append((box.xMin() + box.xMax()) / 2)
        ys.append((box.yMin() + box.yMax()) / 2)
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            box = pin.getBBox()
            xs.append((box.xMin() + box.xMax()) / 2)
            ys.append((box.yMin() + box.yMax()) / 2)
    if len(xs) < 2:
        return 0.0
    return (max(xs) - min(xs) + max(ys) - min(ys)) / block.getDbUnitsPerMicron()


by_feeding = collections.Counter()
by_fed_from = collections.Counter()
total = 0.0
for net in block.getNets():
    if net.getSigType() in SUPPLY_OR_CLOCK:
        continue
    wire = half_perimeter(net)
    total += wire
    drivers = [iterm.getInst().getName() for iterm in net.getITerms() if iterm.isOutputSignal()]
    if not drivers:
        by_feeding["(input ports)"] += wire
        by_fed_from["(input ports)"] += wire
        continue
    by_feeding[feeding.get(drivers[0], "(feeds no register)")] += wire
    by_fed_from[fed_from.get(drivers[0], "(fed by no register)")] += wire

cells = collections.Counter()
flops = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or re.search(r"__(tap|fill|decap)", master.getName()):
        continue
    unit = feeding.get(inst.getName(), "(feeds no register)")
    cells[unit] += 1
    if SEQUENTIAL.search(master.getName()):
        flops[unit] += 1

print(f"total {total / 1e6:.3f} m, {sum(cells.values())} cells")
print(f"{'unit':30s} {'feeding it':>16s} {'fed by it':>16s} {'cells':>7s} {'flops':>6s}")
for unit in sorted(set(by_feeding) | set(by_fed_from), key=lambda key: -by_feeding[key] - by_fed_from[key])[:25]:
    print(f"{unit:30s} {by_feeding[unit] / 1e6:8.3f} m {100 * by_feeding[unit] / total:5.1f}%"
          f" {by_fed_from[unit] / 1e6:8.3f} m {100 * by_fed_from[unit] / total:5.1f}%"
          f" {cells[unit]:7d} {flops[unit]:6d}")
