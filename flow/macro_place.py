# SRAM placement: context column west of centre, page column east of centre
import os
import re
import sys

from openroad import Design, Tech
import odb

build = os.environ["BUILD"]
halo_um = float(os.environ["MACRO_HALO"])

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_1_floorplan.odb")
block = design.getBlock()


def microns(value):
    return value / block.getDbUnitsPerMicron()


def dbu(value):
    return int(round(value * block.getDbUnitsPerMicron()))


def index_of(inst):
    match = re.search(r"\[(\d+)\\?\]", inst.getName())
    if match is None:
        sys.exit(f"no bank or lane index in {inst.getName()}")
    return int(match.group(1))


def sram_column(master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    if len(found) != 4:
        sys.exit(f"expected four {master_name}, found {len(found)}")
    return sorted(found, key=index_of)


context_column = sram_column("sky130_sram_1kbyte_1rw1r_32x256_8")
page_column = sram_column("sky130_sram_2kbyte_1rw1r_32x512_8")

core = block.getCoreArea()
row = block.getRows()[0]
site_width = row.getSite().getWidth()
row_height = row.getSite().getHeight()

# Each column sits 18% of the core width in from its own edge. That leaves
# the intakes a west strip and the reader, queue and FIFO an east strip of
# about 450 um, and puts the banks, pool, writer and registers between the
# columns.
column_inset = 0.18
context_x = core.xMin() + column_inset * core.dx()
page_x = core.xMax() - column_inset * core.dx() - page_column[0].getMaster().getWidth()

# Bank 0 and lane 0 are at the bottom. Channels above, below and between
# the SRAMs of a column share the spare height equally, and must keep the
# 40 um that the pins on the north and south edges need for routing.
minimum_channel_um = 40.0
channels = {}
for name, column, x in (("context", context_column, context_x), ("page", page_column, page_x)):
    height = column[0].getMaster().getHeight()
    channel = (core.dy() - len(column) * height) / (len(column) + 1)
    if microns(channel) < minimum_channel_um:
        sys.exit(f"{name} column: channels of {microns(channel):.1f} um, under {minimum_channel_um} um")
    channels[name] = channel
    left = core.xMin() + (int(x) - core.xMin()) // site_width * site_width
    for position, inst in enumerate(column):
        bottom = core.yMin() + position * (height + channel) + channel
        bottom = core.yMin() + (int(bottom) - core.yMin()) // row_height * row_height

        # R0 keeps the supply bars upright for the met5 straps, and puts the
        # read address (port 1) on the east edge, facing the banks for the
        # context SRAMs and the reader for the page SRAMs.
        inst.setOrient("R0")
        inst.setLocation(left, bottom)
        inst.setPlacementStatus("FIRM")
        inst.setHalo(dbu(halo_um), dbu(halo_um), dbu(halo_um), dbu(halo_um), False)
        print(f"{inst.getName():40s} {name:8s} ({microns(left):8.2f}, {microns(bottom):8.2f}) R0")

# Soft blockages over the channels keep the global placer from filling them
# with logic, which would choke the routing at their mouths. Buffers and
# legalisation may still use them.
for name, column in (("context", context_column), ("page", page_column)):
    boxes = [inst.getBBox() for inst in column]
    left = boxes[0].xMin()
    right = boxes[0].xMax()
    edges = [core.yMin()]
    for box in boxes:
        edges += [box.yMin(), box.yMax()]
    edges.append(core.yMax())
    for bottom, top in zip(edges[0::2], edges[1::2]):
        blockage = odb.dbBlockage_create(block, left, bottom, right, top)
        blockage.setSoft()
    print(f"{name} column: channels of {microns(channels[name]):.1f} um")

# legality
macros = context_column + page_column
for inst in macros:
    box = inst.getBBox()
    if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
        sys.exit(f"{inst.getName()} lies outside the core")
for first in range(len(macros)):
    for second in range(first + 1, len(macros)):
        a = macros[first].getBBox()
        b = macros[second].getBBox()
        if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
            sys.exit(f"{macros[first].getName()} overlaps {macros[second].getName()}")

design.writeDb(f"{build}/2_2_macros.odb")
