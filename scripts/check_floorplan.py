# Holds a placed urm database to the floorplan and scan targets.
# Run as: openroad -python scripts/check_floorplan.py build/urm/3_3_detail.odb
import fnmatch
import os
import re
import sys

from openroad import Design, Tech
import odb

if len(sys.argv) != 2:
    sys.exit("usage: openroad -python scripts/check_floorplan.py PLACED.odb")
placed_path = sys.argv[1]
floorplan_path = os.path.join(os.path.dirname(placed_path), "2_1_floorplan.odb")
for path in (placed_path, floorplan_path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL: {path} is missing")

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def load(path):
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    return tech, design, design.getBlock()


# targets
die_target_um = (2667.615, 2056.63)
aspect_target = 1.3
aspect_tolerance = 0.02
halo_um = 10.0
channel_um = 40.0
upright = {"R0", "MX", "MY", "R180"}
routing_layers = ("met1", "met5")
pin_sides = [
    ("s[0-3]_axis_*", "west"),
    ("m_axis_*", "east"),
    ("clk_up", "east"),
    ("rst_up_n", "east"),
    ("s_axil_*", "north"),
    ("scan_*", "north"),
    ("test_mode", "north"),
    ("clk_core", "north"),
    ("clk_cfg", "north"),
    ("rst_core_n", "north"),
    ("rst_cfg_n", "north"),
]
scan_chains = 8

# The outline was fixed at RTL freeze from 45% utilisation at 1.3:1, so the
# die must equal it and the utilisation is only reported.
floorplan_tech, floorplan_design, floorplan = load(floorplan_path)
core = floorplan.getCoreArea()
die = floorplan.getDieArea()
floorplan_units = floorplan.getDbUnitsPerMicron()
die_um = (die.dx() / floorplan_units, die.dy() / floorplan_units)
check(all(abs(size - target) < 0.001 for size, target in zip(die_um, die_target_um)),
      f"die {die_um[0]:.3f} x {die_um[1]:.3f} um (frozen outline {die_target_um[0]} x {die_target_um[1]})")
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in floorplan.getInsts())
utilisation = 100.0 * cell_area / (core.dx() * core.dy())
print(f"info  utilisation at the floorplan {utilisation:.2f}%")
aspect = core.dx() / core.dy()
check(abs(aspect - aspect_target) <= aspect_tolerance, f"core width to height {aspect:.3f} (target {aspect_target})")

tech, design, block = load(placed_path)
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def microns(value):
    return value / units


check(block.getCoreArea().dx() == floorplan.getCoreArea().dx() and block.getCoreArea().dy() == floorplan.getCoreArea().dy(),
      "placed core equals the floorplan's")

# SRAMs: count, orientation, columns, halos and channels
srams = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
context = [inst for inst in srams if inst.getMaster().getName() == "sky130_sram_1kbyte_1rw1r_32x256_8"]
page = [inst for inst in srams if inst.getMaster().getName() == "sky130_sram_2kbyte_1rw1r_32x512_8"]
check(len(context) == 4 and len(page) == 4 and len(srams) == 8, f"SRAMs: {len(context)} context, {len(page)} page, {len(srams)} in all")
for inst in srams:
    orient = inst.getOrient()
    check(orient in upright, f"{inst.getName()} orientation {orient} keeps the supply bars vertical")
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{inst.getName()} is fixed ({inst.getPlacementStatus()})")

centre = (core.xMin() + core.xMax()) / 2
if context and page:
    check(all(inst.getBBox().xMax() <= centre for inst in context), "context column lies west of the centre")
    check(all(inst.getBBox().xMin() >= centre for inst in page), "page column lies east of the centre")

for inst in srams:
    halo = inst.getHalo()
    sides = [] if halo is None else [microns(halo.xMin()), microns(halo.yMin()), microns(halo.xMax()), microns(halo.yMax())]
    check(len(sides) == 4 and min(sides) >= halo_um and not halo.isSoft(), f"{inst.getName()} halo {sides} of at least {halo_um} um")

# Every edge of every SRAM has pins, so each keeps a channel on all four
# sides, to the next SRAM or to the core edge.
for inst in srams:
    box = inst.getBBox()
    gaps = {
        "west": box.xMin() - core.xMin(),
        "east": core.xMax() - box.xMax(),
        "south": box.yMin() - core.yMin(),
        "north": core.yMax() - box.yMax(),
    }
    for other in srams:
        if other is inst:
            continue
        near = other.getBBox()
        overlap_y = near.yMin() < box.yMax() and box.yMin() < near.yMax()
        overlap_x = near.xMin() < box.xMax() and box.xMin() < near.xMax()
        if overlap_y and near.xMin() >= box.xMax():
            gaps["east"] = min(gaps["east"], near.xMin() - box.xMax())
        if overlap_y and near.xMax() <= box.xMin():
            gaps["west"] = min(gaps["west"], box.xMin() - near.xMax())
        if overlap_x and near.yMin() >= box.yMax():
            gaps["north"] = min(gaps["north"], near.yMin() - box.yMax())
        if overlap_x and near.yMax() <= box.yMin():
            gaps["south"] = min(gaps["south"], box.yMin() - near.yMax())
        if overlap_x and overlap_y:
            gaps["overlap"] = 0
    narrowest = min(gaps, key=gaps.get)
    check(microns(gaps[narrowest]) >= channel_um, f"{inst.getName()} channels, narrowest {microns(gaps[narrowest]):.1f} um on the {narrowest}")

# No standard cell inside an SRAM or its halo.
keep_outs = []
for inst in srams:
    box = inst.getBBox()
    halo = inst.getHalo()
    grow = [0, 0, 0, 0] if halo is None else [halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()]
    keep_outs.append((box.xMin() - grow[0], box.yMin() - grow[1], box.xMax() + grow[2], box.yMax() + grow[3]))
intruders = 0
for inst in block.getInsts():
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    box = inst.getBBox()
    for left, bottom, right, top in keep_outs:
        if box.xMin() < right and left < box.xMax() and box.yMin() < top and bottom < box.yMax():
            intruders += 1
            break
check(intruders == 0, f"standard cells inside an SRAM keep-out: {intruders}")

soft = [blockage for blockage in block.getBlockages() if blockage.isSoft()]
check(len(soft) >= 6, f"soft blockages over the SRAM channels: {len(soft)}")

# pin sides
def side_of(box):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    return "inside"


misplaced = []
unplaced = []
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    wanted = next((side for pattern, side in pin_sides if fnmatch.fnmatchcase(term.getName(), pattern)), None)
    pins = list(term.getBPins())
    if not pins:
        unplaced.append(term.getName())
        continue
    for pin in pins:
        for box in pin.getBoxes():
            if side_of(box) != wanted:
                misplaced.append(f"{term.getName()} on {side_of(box)}, wanted {wanted}")
check(not unplaced, f"ports without a pin: {len(unplaced)} {' '.join(unplaced[:5])}")
check(not misplaced, f"ports on the wrong side: {len(misplaced)} {'; '.join(misplaced[:5])}")

# routing layers
technology = design.getDb().getTech()
routing = [layer.getName() for layer in technology.getLayers() if layer.getType() == "ROUTING"]
setting = []
for level in (block.getMinRoutingLayer(), block.getMaxRoutingLayer()):
    layer = technology.findRoutingLayer(level) if level > 0 else None
    setting.append(layer.getName() if layer is not None else None)
setting = tuple(setting)
check(setting == routing_layers, f"signal routing layers set to {setting[0]}..{setting[1]} (target {routing_layers[0]}..{routing_layers[1]})")
allowed = set(routing[routing.index(routing_layers[0]):routing.index(routing_layers[1]) + 1])
stray = set()
for term in block.getBTerms():
    for pin in term.getBPins():
        for box in pin.getBoxes():
            if box.getTechLayer() is not None and box.getTechLayer().getName() not in allowed:
                stray.add(box.getTechLayer().getName())
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() not in allowed:
                stray.add(box.getTechLayer().getName())
check(not stray, f"pins and supply wires only on {routing_layers[0]}..{routing_layers[1]}: {sorted(stray) or 'yes'}")

# scan: every flop is a scan flop enabled by scan_en
flops = [inst for inst in block.getInsts() if re.match(r"sky130_fd_sc_hd__s?e?df", inst.getMaster().getName())]
plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("sky130_fd_sc_hd__s")]
check(flops and not plain, f"scan flops: {len(flops) - len(plain)} of {len(flops)} flops")
scan_enable = block.findBTerm("scan_en")
enable_net = scan_enable.getNet() if scan_enable is not None else None


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def reaches(net, target, depth=0):
    """True if net is target, or is driven from it through buffers."""
    if net is None or depth > 64:
        return False
    if net == target:
        return True
    driver = driver_of(net)
    if driver is None or not re.search(r"__(buf|clkbuf)_", driver.getInst().getMaster().getName()):
        return False
    inputs = [iterm for iterm in driver.getInst().getITerms() if iterm.isInputSignal()]
    return len(inputs) == 1 and reaches(inputs[0].getNet(), target, depth + 1)


unenabled = [inst.getName() for inst in flops if not reaches(inst.findITerm("SCE").getNet() if inst.findITerm("SCE") else None, enable_net)]
check(enable_net is not None and not unenabled, f"scan flops without scan_en on SCE: {len(unenabled)} {' '.join(unenabled[:3])}")


def clock_root(inst, depth=0):
    """The clock mux (u_clock_mux_core, _cfg or _up) that a flop's clock comes from."""
    clock = inst.findITerm("CLK") or inst.findITerm("CLK_N") or inst.findITerm("GCLK")
    net = clock.getNet() if clock is not None else None
    while net is not None and depth < 64:
        driver = driver_of(net)
        if driver is None:
            return None
        owner = driver.getInst()
        match = re.search(r"u_clock_mux_(\w+?)[./]", owner.getName() + "/")
        if match:
            return match.group(1)
        inputs = [iterm for iterm in owner.getITerms() if iterm.isInputSignal() and iterm.getMTerm().getName() in ("A", "CLK")]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
        depth += 1
    return None


# Chains run from scan_in[i] through SCD and Q of each flop to scan_out[i],
# through buffers at most. Until they are stitched, every scan input takes
# its own flop's output.
def scan_loads(net, depth=0):
    """Flops whose SCD the net reaches through buffers."""
    found = []
    if net is None or depth > 64:
        return found
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        owner = iterm.getInst()
        if iterm.getMTerm().getName() == "SCD":
            found.append(owner)
        elif re.search(r"__(buf|clkbuf)_", owner.getMaster().getName()):
            outputs = [term for term in owner.getITerms() if term.isOutputSignal()]
            for output in outputs:
                found += scan_loads(output.getNet(), depth + 1)
    return found


scan_inputs = {}
for term in block.getBTerms():
    match = re.match(r"scan_in\[(\d+)\]$", term.getName())
    if match:
        scan_inputs[int(match.group(1))] = term.getNet()
heads = {index: scan_loads(net) for index, net in scan_inputs.items()}
if not any(heads.values()):
    print("note  scan chains are not stitched yet: no scan_in port reaches a scan input")
else:
    chained = set()
    for index in range(scan_chains):
        chain = []
        following = heads.get(index, [])
        while len(following) == 1 and following[0].getName() not in chained:
            inst = following[0]
            chain.append(inst)
            chained.add(inst.getName())
            following = [flop for flop in scan_loads(inst.findITerm("Q").getNet()) if flop.getName() != inst.getName()]
        domains = {clock_root(inst) for inst in chain}
        ends_on_meta = bool(chain) and "stage_meta" in chain[-1].getName()
        check(len(chain) > 0 and not following, f"chain {index}: {len(chain)} flops, ending cleanly")
        check(len(domains) == 1 and None not in domains, f"chain {index} stays in one clock domain: {sorted(map(str, domains))}")
        check(not ends_on_meta, f"chain {index} does not end on a synchroniser's first stage")
    check(len(chained) == len(flops), f"flops on a chain: {len(chained)} of {len(flops)}")

print()
if failures:
    print(f"FAIL: {len(failures)} floorplan or scan checks failed")
    sys.exit(1)
print("PASS: floorplan and scan checks")
