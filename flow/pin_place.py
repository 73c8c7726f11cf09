# Pin placement: channels west, uplink east, registers, scan and clocks north,
# the west and east pins in front of the channels between the SRAMs
import fnmatch
import os
import re
import sys

from openroad import Design, Tech
import odb

build = os.environ["BUILD"]

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_2_macros.odb")
block = design.getBlock()
technology = design.getDb().getTech()


def microns(value):
    return value / block.getDbUnitsPerMicron()


def dbu(value):
    return int(round(value * block.getDbUnitsPerMicron()))


def bit_order(name):
    match = re.match(r"(.*?)(?:\[(\d+)\])?$", name)
    return match.group(1), int(match.group(2) or 0)


def ports(*patterns):
    found = []
    for pattern in patterns:
        matched = sorted((term for term in block.getBTerms() if fnmatch.fnmatchcase(term.getName(), pattern)),
                         key=lambda term: bit_order(term.getName()))
        if not matched:
            sys.exit(f"no port matches {pattern}")
        found += [term for term in matched if term not in found]
    return found


die = block.getDieArea()
core = block.getCoreArea()
srams = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
west_column = [inst for inst in srams if inst.getBBox().xMin() < core.xCenter()]
east_column = [inst for inst in srams if inst.getBBox().xMin() >= core.xCenter()]
columns_gap = (max(inst.getBBox().xMax() for inst in west_column), min(inst.getBBox().xMin() for inst in east_column))

# Pins sit on the routing tracks of met3 on the west and east edges and of
# met2 on the north edge, 1 um deep into the die.
pin_depth = dbu(1.0)
horizontal = technology.findLayer("met3")
vertical = technology.findLayer("met2")


def track_grid(layer, direction):
    grid = block.findTrackGrid(layer)
    return grid.getGridX() if direction == "x" else grid.getGridY()


def spread(terms, side, spans):
    """Places terms in order, evenly over the spans along one edge, each on a track."""
    layer = vertical if side == "north" else horizontal
    tracks = track_grid(layer, "x" if side == "north" else "y")
    tracks = [track for track in tracks if any(start <= track <= end for start, end in spans)]
    if len(tracks) < len(terms):
        sys.exit(f"{side}: {len(terms)} pins do not fit {len(tracks)} tracks")
    step = len(tracks) / len(terms)
    half = layer.getWidth() // 2
    for position, term in enumerate(terms):
        track = tracks[int((position + 0.5) * step)]
        for pin in list(term.getBPins()):
            odb.dbBPin_destroy(pin)
        pin = odb.dbBPin_create(term)
        if side == "west":
            odb.dbBox_create(pin, layer, die.xMin(), track - half, die.xMin() + pin_depth, track + half)
        elif side == "east":
            odb.dbBox_create(pin, layer, die.xMax() - pin_depth, track - half, die.xMax(), track + half)
        else:
            odb.dbBox_create(pin, layer, track - half, die.yMax() - pin_depth, track + half, die.yMax())
        pin.setPlacementStatus("FIRM")


def channels_beside(column, margin):
    """The y spans of the channels between one column's SRAMs, less a margin at each SRAM."""
    boxes = sorted((inst.getBBox() for inst in column), key=lambda box: box.yMin())
    edges = [core.yMin()]
    for box in boxes:
        edges += [box.yMin() - margin, box.yMax() + margin]
    edges.append(core.yMax())
    return [(bottom, top) for bottom, top in zip(edges[0::2], edges[1::2])]


def channel_ports(channel):
    prefix = f"s{channel}_axis_"
    return ports(prefix + "tvalid", prefix + "tready", prefix + "tlast", prefix + "tuser*", prefix + "tkeep*", prefix + "tdata*")


# West: the four channels in order, channel 0 at the bottom, on the tracks
# in front of the channels between the context SRAMs, so that each wire
# runs straight in on met3. The SRAM edges keep 15 um clear for their pins.
sram_margin = dbu(15.0)
west_spans = channels_beside(west_column, sram_margin)
west = []
for channel in range(4):
    west += channel_ports(channel)
spread(west, "west", west_spans)

# East: the uplink in front of the page column's three middle channels,
# clock and reset at the centre. The end channels lie over 1 mm from the
# FIFO's output register, too far for the 6.4 ns budget.
uplink = ports("m_axis_tvalid", "m_axis_tready", "m_axis_tlast", "m_axis_tuser*", "m_axis_tkeep*")
data = ports("m_axis_tdata*")
half_data = len(data) // 2
east = uplink + data[:half_data] + ports("clk_up", "rst_up_n") + data[half_data:]
spread(east, "east", channels_beside(east_column, sram_margin)[1:-1])

# North, over the logic between the columns: the clocks and resets right
# above the centre of that region, where the clock trunk runs down to the
# tree, AXI4-Lite to the west of them and the scan ports to the east.
middle = (columns_gap[0] + columns_gap[1]) // 2
# rst_cfg_n stands among the AXI4-Lite pins, since it clears their readies
# within the port budget.
registers = ports("s_axil_aw*", "s_axil_w*", "s_axil_b*", "rst_cfg_n", "s_axil_ar*", "s_axil_r*")
clocks = ports("clk_core", "clk_cfg", "scan_clk", "rst_core_n")
scan = ports("test_mode", "scan_en", "scan_in*", "scan_out*")
spread(registers, "north", [(columns_gap[0], middle - dbu(30))])
spread(clocks, "north", [(middle - dbu(15), middle + dbu(15))])
spread(scan, "north", [(middle + dbu(30), columns_gap[1])])

# Every port must now have exactly one pin.
unplaced = [term.getName() for term in block.getBTerms() if len(list(term.getBPins())) != 1]
if unplaced:
    sys.exit(f"ports without a pin: {' '.join(unplaced)}")
print(f"placed {len(list(block.getBTerms()))} pins")

design.writeDb(f"{build}/2_3_pins.odb")
