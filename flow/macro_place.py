# SRAM placement: context column on the west edge, page column on the east edge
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


def snap_x(value):
    return core.xMin() + (int(value) - core.xMin()) // site_width * site_width


def snap_x_up(value):
    return core.xMin() - (core.xMin() - int(value)) // site_width * site_width


def snap_y(value):
    return core.yMin() + (int(value) - core.yMin()) // row_height * row_height


# The columns stand against the west and east edges, so that the logic
# between them is one open region and no bus between units has to pass
# through a column. A 40 um strip outside each column takes the few SRAM
# pins on its outer edge and the port wires on their way to the channels
# between the SRAMs, and keeps the 40 um that every SRAM edge gets.
edge_strip_um = 40.0
context_x = snap_x_up(core.xMin() + dbu(edge_strip_um))
page_width = page_column[0].getMaster().getWidth()
page_x = snap_x(core.xMax() - dbu(edge_strip_um) - page_width)

# Port 1 (read) must face the logic for both types, since its data comes
# back after the falling edge. The context SRAMs are mirrored (MY), which
# turns their write address and selects to the logic too and leaves four
# read-address pins on the outer edge; the page SRAMs stay in R0 with their
# write pins to the logic and six read-address pins on the outer edge. MY
# keeps the supply bars upright.
orientations = {"context": "MY", "page": "R0"}

# The three channels between SRAMs carry the pins of two SRAM edges each,
# the channels at the ends only one, so the end channels get half the height
# of the middle ones. Bank 0 and lane 0 are at the bottom.
minimum_channel_um = 40.0
channels = {}
for name, column, x in (("context", context_column, context_x), ("page", page_column, page_x)):
    height = column[0].getMaster().getHeight()
    middle = (core.dy() - len(column) * height) / len(column)
    end = middle / 2
    if microns(end) < minimum_channel_um:
        sys.exit(f"{name} column: end channels of {microns(end):.1f} um, under {minimum_channel_um} um")
    channels[name] = (end, middle)
    for position, inst in enumerate(column):
        bottom = snap_y(core.yMin() + end + position * (height + middle))
        inst.setOrient(orientations[name])
        inst.setLocation(x, bottom)
        inst.setPlacementStatus("FIRM")
        inst.setHalo(dbu(halo_um), dbu(halo_um), dbu(halo_um), dbu(halo_um), False)
        print(f"{inst.getName():40s} {name:8s} ({microns(x):8.2f}, {microns(bottom):8.2f}) {orientations[name]}")

# Soft blockages over each column's channels and its outer strip keep the
# global placer's logic out, so their tracks stay free for SRAM pins and
# ports. Buffers and legalisation may still use them.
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
    if name == "context":
        strip = odb.dbBlockage_create(block, core.xMin(), core.yMin(), left, core.yMax())
    else:
        strip = odb.dbBlockage_create(block, right, core.yMin(), core.xMax(), core.yMax())
    strip.setSoft()
    end, middle = channels[name]
    print(f"{name} column: end channels {microns(end):.1f} um, middle channels {microns(middle):.1f} um")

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
