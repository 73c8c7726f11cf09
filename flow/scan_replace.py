# Scan replacement: every flop becomes its scan twin, enabled by scan_en
import os
import re
import sys

from openroad import Design, Tech
import odb

build = os.environ["BUILD"]

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_3_pins.odb")
block = design.getBlock()
db = design.getDb()

scan_enable = block.findBTerm("scan_en")
if scan_enable is None or scan_enable.getNet() is None:
    sys.exit("no scan_en port")
scan_enable = scan_enable.getNet()

plain_flop = re.compile(r"^sky130_fd_sc_hd__(df[a-z]+)_(\d+)$")

swapped = 0
kinds = {}
for inst in list(block.getInsts()):
    master = inst.getMaster()
    match = plain_flop.match(master.getName())
    if match is None:
        continue
    twin = db.findMaster(f"sky130_fd_sc_hd__s{match.group(1)}_{match.group(2)}")
    if twin is None:
        sys.exit(f"{inst.getName()}: {master.getName()} has no scan twin")

    # The twin keeps the flop's name and nets. Until the chains are
    # stitched, each scan input takes the flop's own output, so shift holds
    # the flop's value.
    name = inst.getName()
    connections = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet() is not None}
    if "Q" not in connections:
        sys.exit(f"{name}: Q is not connected")
    replacement = odb.dbInst_create(block, twin, name + "_scan")
    for pin, net in connections.items():
        replacement.findITerm(pin).connect(net)
    replacement.findITerm("SCE").connect(scan_enable)
    replacement.findITerm("SCD").connect(connections["Q"])
    odb.dbInst_destroy(inst)
    replacement.rename(name)

    swapped += 1
    kinds[twin.getName()] = kinds.get(twin.getName(), 0) + 1

for name, count in sorted(kinds.items()):
    print(f"{count:7d} {name}")
print(f"{swapped} flops replaced by scan flops")

left = [inst.getName() for inst in block.getInsts() if plain_flop.match(inst.getMaster().getName())]
if left:
    sys.exit(f"{len(left)} flops were not replaced")

design.writeDb(f"{build}/2_4_scan.odb")
