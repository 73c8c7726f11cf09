# Buffer trees for scan_en and the core reset, built on a first placement
import os
import sys

from openroad import Design, Tech
import odb

from clusters import clusters

build = os.environ["BUILD"]

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/3_0_quick.odb")
block = design.getBlock()
library = design.getDb()

# scan_en reaches every scan flop and the core reset every clk_core flop,
# about 9,900 and 8,200 pins. Left to timing-driven placement, each of its
# steps rebuffers them from scratch, which took an hour. Here they get a
# fixed tree once: leaf buffers drive at most 24 pins each, and each upper
# level drives at most 12 buffers. Placement then moves the buffers with
# their loads.
trees = ["scan_en", "core_rst_n"]
leaf_fanout = 24
upper_fanout = 12
leaf_cell = "sky130_fd_sc_hd__buf_4"
upper_cell = "sky130_fd_sc_hd__buf_8"


def master(name):
    found = library.findMaster(name)
    if found is None:
        sys.exit(f"no master {name}")
    return found


def location(iterm):
    box = iterm.getInst().getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def drive(net_name, level, group, cell):
    """Puts one buffer of cell at the centre of group and moves the group's pins onto its output."""
    index = drive.count
    drive.count += 1
    x = sum(item[0] for item in group) // len(group)
    y = sum(item[1] for item in group) // len(group)
    buffer = odb.dbInst_create(block, master(cell), f"fanout_{net_name}_{level}_{index}")
    output = odb.dbNet_create(block, f"fanout_{net_name}_{level}_{index}_net")
    for _, _, iterm in group:
        iterm.disconnect()
        iterm.connect(output)
    buffer.findITerm("X").connect(output)
    for pin, supply in supplies.items():
        buffer.findITerm(pin).connect(supply)
    buffer.setLocation(x, y)
    buffer.setPlacementStatus("PLACED")
    return (x, y, buffer.findITerm("A"))


drive.count = 0
supplies = {"VPWR": block.findNet("vccd1"), "VPB": block.findNet("vccd1"),
            "VGND": block.findNet("vssd1"), "VNB": block.findNet("vssd1")}
if None in supplies.values():
    sys.exit("no vccd1 or vssd1 net")

for name in trees:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"no net {name}")
    loads = [(*location(iterm), iterm) for iterm in net.getITerms() if iterm.isInputSignal()]
    level = 0
    inputs = [drive(name, level, group, leaf_cell) for group in clusters(loads, leaf_fanout)]
    print(f"{name}: {len(loads)} pins, {len(inputs)} leaf buffers")
    while len(inputs) > upper_fanout:
        level += 1
        inputs = [drive(name, level, group, upper_cell) for group in clusters(inputs, upper_fanout)]
        print(f"{name}: level {level}, {len(inputs)} buffers")
    for _, _, iterm in inputs:
        iterm.connect(net)
    print(f"{name}: {len(inputs)} buffers on the original net")

# The buffers went to their clusters' centres, some inside an SRAM halo, so
# the placement is legalised before it is checked and saved.
design.evalTclString("set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1")
design.evalTclString("detailed_placement")
design.evalTclString("check_placement")

design.writeDb(f"{build}/3_0_fanout.odb")
