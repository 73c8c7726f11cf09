# Scan stitching by placement: six chains on clk_core, one on clk_cfg, one on clk_up
import os
import re
import sys

from openroad import Design, Tech
import odb

build = os.environ["BUILD"]
source = os.environ.get("SOURCE", f"{build}/3_4_leaves.odb")

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db = design.getDb()

chains_per_domain = {"core": 6, "cfg": 1, "up": 1}
band_height = 120.0

scan_flop = re.compile(r"^sky130_fd_sc_hd__sdf[a-z]+_\d+$")
clock_gate = re.compile(r"^sky130_fd_sc_hd__sdlclkp_\d+$")
clock_buffer = re.compile(r"^sky130_fd_sc_hd__clkbuf_\d+$")
reset_pins = ("RESET_B", "SET_B")
# A synchroniser's first stage must see only its foreign input, so it leaves
# the chains and goes back to its plain flop.
first_stage = re.compile(r"\.stage_meta(\\?\[\d+\\?\])?\$")


def microns(value):
    return value / block.getDbUnitsPerMicron()


def find_inst(name):
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"no instance {name}")
    return inst


def output_net(inst, pin):
    net = inst.findITerm(pin).getNet()
    if net is None:
        sys.exit(f"{inst.getName()}/{pin} drives no net")
    return net


def new_net(name):
    net = odb.dbNet_create(block, name)
    if net is None:
        sys.exit(f"cannot create net {name}")
    return net


# registers of each domain with the leaf net that clocks them, traced from
# the clock mux through the clock gates and the clock buffers
def domain_flops(mux_name):
    flops = []
    pending = [output_net(find_inst(mux_name), "X")]
    while pending:
        net = pending.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if master.isBlock():
                continue
            if clock_gate.match(master.getName()) and pin == "CLK":
                pending.append(output_net(inst, "GCLK"))
            elif clock_buffer.match(master.getName()) and pin == "A":
                pending.append(output_net(inst, "X"))
            elif pin == "CLK" and master.getName().startswith("sky130_fd_sc_hd__"):
                flops.append((inst, net))
            else:
                sys.exit(f"unexpected clock load {inst.getName()}/{pin} ({master.getName()})")
    return flops


# plain twin of a scan flop, in the same place and on the same nets
def unscan(inst):
    master = inst.getMaster()
    plain = db.findMaster(master.getName().replace("__sdf", "__df"))
    if plain is None:
        sys.exit(f"{inst.getName()}: {master.getName()} has no plain twin")
    name = inst.getName()
    connections = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()
                   if iterm.getNet() is not None and iterm.getMTerm().getName() not in ("SCD", "SCE")}
    location = inst.getLocation()
    orient = inst.getOrient()
    replacement = odb.dbInst_create(block, plain, name + "_plain")
    for pin, net in connections.items():
        replacement.findITerm(pin).connect(net)
    odb.dbInst_destroy(inst)
    replacement.rename(name)
    replacement.setOrient(orient)
    replacement.setLocation(*location)
    replacement.setPlacementStatus("PLACED")
    return replacement


def centre(inst):
    box = inst.getBBox()
    return microns((box.xMin() + box.xMax()) / 2), microns((box.yMin() + box.yMax()) / 2)


# Chains follow the leaf nets of the clock tree, so that neighbours in a
# chain share a leaf buffer and their shift paths see almost no skew. The
# leaves are visited in bands of 120 um that run west to east and east to
# west in turn, and each leaf's flops in the same way.
def serpentine(items, position):
    def key(item):
        x, y = position(item)
        band = int(y // band_height)
        return band, x if band % 2 == 0 else -x
    return sorted(items, key=key)


def along_leaves(flops):
    leaves = {}
    for inst, net in flops:
        leaves.setdefault(net.getName(), []).append(inst)

    def leaf_centre(name):
        points = [centre(inst) for inst in leaves[name]]
        return sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points)

    ordered = []
    for name in serpentine(list(leaves), leaf_centre):
        ordered += serpentine(leaves[name], centre)
    return ordered


# Each leaf's flops in nearest-neighbour order from the chain's last flop,
# so that a leaf is entered at its flop nearest the one before.
def nearest_first(insts, start):
    left = list(insts)
    ordered = []
    x, y = start
    while left:
        best = min(left, key=lambda inst: abs(centre(inst)[0] - x) + abs(centre(inst)[1] - y))
        left.remove(best)
        ordered.append(best)
        x, y = centre(best)
    return ordered


# A core chain runs down the western half of its stripe's leaves and back up
# the eastern half, so that both ends lie near the north edge with the scan
# ports; chain 7, on clk_up, does the same over the flops along the east side.
# Each half is walked in bands of lane_height across its width, west to east
# and east to west in turn. Sorting a half's leaves by height alone, as
# before, joined leaves up to the half's width apart: on route-21's
# placement the chains' hops averaged 32 um and added 0.69 m of global
# route. For leaves spread at a density d, a band of height h gives hops of
# about h / 3 + 1 / (d h), least at h = sqrt(3 / d), about 40 um for the 5,500
# leaves over the logic region.
lane_height = 40.0


def down_and_up(flops):
    leaves = {}
    for inst, net in flops:
        leaves.setdefault(net.getName(), []).append(inst)
    centres = {}
    for name, insts in leaves.items():
        points = [centre(inst) for inst in insts]
        centres[name] = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
    by_x = sorted(leaves, key=lambda name: centres[name][0])

    def lanes(names, downward):
        def key(name):
            x, y = centres[name]
            band = int(y // lane_height)
            rank = -band if downward else band
            return rank, x if band % 2 == 0 else -x
        return sorted(names, key=key)

    west = lanes(by_x[:len(by_x) // 2], True)
    east = lanes(by_x[len(by_x) // 2:], False)
    ordered = []
    position = centres[west[0]] if west else centres[east[0]]
    for name in west + east:
        ordered += nearest_first(leaves[name], position)
        position = centre(ordered[-1])
    return ordered


# A chain ends on the flop with a reset or set that lies nearest its
# scan_out port, so that scan_out is known after reset and its functional
# mode output budget (10.3 ns of the clk_cfg period) leaves the last flop
# enough time. Ending on the last such flop in leaf order left route-3's
# chain 0 ending in the middle of the die, 0.92 ns short of that budget.
def ends_on_reset(flops, port):
    box = port_net(port).getBBox()
    port_x, port_y = microns((box.xMin() + box.xMax()) / 2), microns((box.yMin() + box.yMax()) / 2)
    best = None
    for position, inst in enumerate(flops):
        if any(inst.findITerm(pin) is not None for pin in reset_pins):
            x, y = centre(inst)
            distance = abs(x - port_x) + abs(y - port_y)
            if best is None or distance < best[0]:
                best = (distance, position)
    if best is None:
        sys.exit(f"no flop with a reset in the chain from {flops[0].getName()}")
    position = best[1]
    return flops[:position] + flops[position + 1:] + [flops[position]]


def port_net(name):
    term = block.findBTerm(name)
    if term is None:
        sys.exit(f"no port {name}")
    return term


buffer_master = db.findMaster("sky130_fd_sc_hd__buf_4")

domains = {}
unscanned = []
for domain in chains_per_domain:
    flops = domain_flops(f"u_clock_mux_{domain}.u_mux")
    stitched = []
    for inst, net in flops:
        if first_stage.search(inst.getName()):
            if scan_flop.match(inst.getMaster().getName()):
                unscanned.append(unscan(inst).getName())
        elif scan_flop.match(inst.getMaster().getName()):
            stitched.append((inst, net))
        else:
            sys.exit(f"{inst.getName()} is not a scan flop")
    domains[domain] = stitched
    print(f"{domain}: {len(flops)} registers, {len(stitched)} in chains")

print(f"{len(unscanned)} synchroniser first stages returned to plain flops")

# Six core chains in vertical stripes of whole leaves with about equal
# flop counts, then cfg and up. Every chain runs down and up its stripe, so
# that its end lies near the north edge with its scan_out port. Chains cut
# from one serpentine over the die ended their southern chains up to 1.4 mm
# from their ports.
def stripes(flops, count):
    leaves = {}
    for inst, net in flops:
        leaves.setdefault(net.getName(), []).append((inst, net))

    def leaf_x(name):
        return sum(centre(inst)[0] for inst, _ in leaves[name]) / len(leaves[name])

    groups = [[] for _ in range(count)]
    taken = 0
    for name in sorted(leaves, key=leaf_x):
        groups[min(count - 1, taken * count // len(flops))] += leaves[name]
        taken += len(leaves[name])
    return groups


chains = []
for domain, count in chains_per_domain.items():
    for stripe in stripes(domains[domain], count):
        chain = along_leaves(stripe) if domain == "cfg" else down_and_up(stripe)
        chains.append((domain, ends_on_reset(chain, f"scan_out[{len(chains)}]")))

report = []
for index, (domain, flops) in enumerate(chains):
    if not flops:
        sys.exit(f"chain {index} is empty")

    # scan_in through its own port buffer
    term = port_net(f"scan_in[{index}]")
    net = term.getNet()
    if net is None:
        net = new_net(f"scan_in[{index}]")
        term.connect(net)
    if list(net.getITerms()):
        sys.exit(f"scan_in[{index}] already has a load")
    buffer = odb.dbInst_create(block, buffer_master, f"scan_in_buffer_{index}")
    pin_box = term.getBBox()
    buffer.setLocation(pin_box.xMin(), min(pin_box.yMin(), block.getCoreArea().yMax() - 20000))
    buffer.setPlacementStatus("PLACED")
    buffer.findITerm("A").connect(net)
    previous = new_net(f"scan_chain_{index}_in")
    buffer.findITerm("X").connect(previous)

    for inst in flops:
        scd = inst.findITerm("SCD")
        scd.disconnect()
        scd.connect(previous)
        previous = output_net(inst, "Q")

    # scan_out from the last Q, through the port buffer that held it low
    out_term = port_net(f"scan_out[{index}]")
    drivers = [iterm for iterm in out_term.getNet().getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1:
        sys.exit(f"scan_out[{index}] has {len(drivers)} drivers")
    out_buffer = drivers[0].getInst()
    tie_net = out_buffer.findITerm("A").getNet()
    out_buffer.findITerm("A").disconnect()
    out_buffer.findITerm("A").connect(previous)
    if tie_net is not None and not [iterm for iterm in tie_net.getITerms() if iterm.isInputSignal()]:
        for iterm in list(tie_net.getITerms()):
            tie = iterm.getInst()
            if tie.getMaster().getName().startswith("sky130_fd_sc_hd__conb"):
                if not [other for other in tie.getITerms() if other.getNet() not in (None, tie_net) and other.getMTerm().getSigType() == "SIGNAL"]:
                    odb.dbInst_destroy(tie)
        odb.dbNet_destroy(tie_net)

    first_x, first_y = centre(flops[0])
    last_x, last_y = centre(flops[-1])
    report.append(f"{index} {domain} {len(flops)} {flops[0].getName()} {flops[-1].getName()}")
    print(f"chain {index} ({domain}): {len(flops)} flops, from ({first_x:.0f}, {first_y:.0f}) to ({last_x:.0f}, {last_y:.0f})")

# every scan flop in a chain, none left holding its own output or unclocked
loops = [inst.getName() for inst in block.getInsts() if scan_flop.match(inst.getMaster().getName())
         and inst.findITerm("SCD").getNet() == inst.findITerm("Q").getNet()]
if loops:
    sys.exit(f"{len(loops)} scan flops are in no chain, such as {loops[0]}")

with open(f"{build}/reports/scan_chains.txt", "w") as output:
    output.write("# chain domain length first last\n")
    output.write("\n".join(report) + "\n")

design.writeDb(f"{build}/3_4_stitch.odb")
