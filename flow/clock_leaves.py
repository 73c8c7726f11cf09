# Clock leaves: a gate or a leaf buffer directly above every register
import os
import sys

from openroad import Design, Tech
import odb

from clusters import clusters

build = os.environ["BUILD"]

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/3_3_detail.odb")
block = design.getBlock()
library = design.getDb()

# Every register hangs directly on a level-A cell: its group's clock gate
# or, for registers without one, a leaf buffer. The tree above then sees
# only level-A pins, all one cell from the registers, so nothing below the
# taps needs balancing. Larger groups get copies of their gate on the same
# enable, each placed with its registers. On route-11's placement an
# sdlclkp_4 with eight registers over 68 um drove 0.048 pF of wire and
# 0.018 pF of pins with a 0.33 ns slew at ss; with six registers within
# 50 um and clkbuf_8 leaves of sixteen, no register clock pin was over
# 0.22 ns at the same estimate.
gate_fanout = 6
leaf_fanout = 16

# Every group gets the strong cell: (largest group, cell). Route-10 gave
# groups of four or fewer an sdlclkp_2 and groups of eight or fewer a
# clkbuf_4, so that every level-A cell took about the same time, and its
# extracted clock pins reached 229 ps at tt against 150; the sdlclkp_2
# gates' registers were the slowest edges at the placement estimate.
gate_cells = [(gate_fanout, "sky130_fd_sc_hd__sdlclkp_4")]
leaf_cells = [(leaf_fanout, "sky130_fd_sc_hd__clkbuf_8")]


def cell_for(sizes, count):
    return next(name for largest, name in sizes if count <= largest)
roots = {
    "core": "u_clock_mux_core.u_mux",
    "cfg": "u_clock_mux_cfg.u_mux",
    "up": "u_clock_mux_up.u_mux",
}


# A group also splits while it spans more than 50 um, since a gated
# register group can be spread over the die.
max_span = 50 * block.getDbUnitsPerMicron()


def master(name):
    found = library.findMaster(name)
    if found is None:
        sys.exit(f"no master {name}")
    return found


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def group_centre(group):
    return sum(item[0] for item in group) // len(group), sum(item[1] for item in group) // len(group)


def register_pins(net):
    return [(*centre(iterm.getInst()), iterm) for iterm in net.getITerms()
            if iterm.isInputSignal() and not iterm.getInst().getMaster().isBlock()]


def is_gate(inst):
    return "dlclkp" in inst.getMaster().getName()


def split_gate(gate):
    """Gives each group of the gate's registers a gate of its own; returns the number of gates."""
    gated = gate.findITerm("GCLK").getNet()
    groups = clusters(register_pins(gated), gate_fanout, max_span)
    connections = {pin: gate.findITerm(pin).getNet() for pin in ("CLK", "GATE", "SCE")}
    for index, group in enumerate(groups):
        cell = master(cell_for(gate_cells, len(group)))
        if index == 0:
            copy = gate
            gate.swapMaster(cell)
        else:
            copy = odb.dbInst_create(block, cell, f"{gate.getName()}_copy_{index}")
            for pin, net in connections.items():
                copy.findITerm(pin).connect(net)
            output = odb.dbNet_create(block, f"{gated.getName()}_copy_{index}")
            output.setSigType("CLOCK")
            for _, _, iterm in group:
                iterm.disconnect()
                iterm.connect(output)
            copy.findITerm("GCLK").connect(output)
        copy.setLocation(*group_centre(group))
        copy.setPlacementStatus("PLACED")
    return len(groups)


for domain, mux_name in roots.items():
    mux = block.findInst(mux_name)
    if mux is None:
        sys.exit(f"no clock mux {mux_name}")
    root = mux.findITerm("X").getNet()

    gates = [iterm.getInst() for iterm in root.getITerms() if iterm.isInputSignal() and is_gate(iterm.getInst())]
    gate_count = sum(split_gate(gate) for gate in gates)

    # ungated registers: a leaf buffer for each group
    ungated = [item for item in register_pins(root) if not is_gate(item[2].getInst())]
    groups = clusters(ungated, leaf_fanout, max_span)
    for index, group in enumerate(groups):
        name = f"clock_{domain}_leaf_{index}"
        leaf = odb.dbInst_create(block, master(cell_for(leaf_cells, len(group))), name)
        output = odb.dbNet_create(block, f"{name}_net")
        output.setSigType("CLOCK")
        for _, _, iterm in group:
            iterm.disconnect()
            iterm.connect(output)
        leaf.findITerm("X").connect(output)
        leaf.findITerm("A").connect(root)
        leaf.setLocation(*group_centre(group))
        leaf.setPlacementStatus("PLACED")
    print(f"{domain}: {len(gates)} clock gates in {gate_count} copies, {len(groups)} leaf buffers for {len(ungated)} registers")

design.writeDb(f"{build}/3_4_leaves.odb")
