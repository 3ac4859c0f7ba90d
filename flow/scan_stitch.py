# Scan chains by location

import os
import re

import odb

from design_db import open_design, save

tech, design = open_design()
block = design.getBlock()


def output_net(iterm):
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"scan_{iterm.getInst().getName()}_{iterm.getMTerm().getName()}")
        iterm.connect(net)
    return net


def port_net(name):
    bterm = block.findBTerm(name)
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return net


def drive_port(name, net):
    """Let the net drive an output port, and drop a tie cell that is left driving nothing."""
    bterm = block.findBTerm(name)
    old = bterm.getNet()
    if old == net:
        return
    if old is not None:
        bterm.disconnect()
        if not any(iterm.isInputSignal() for iterm in old.getITerms()) and not old.getBTerms():
            for iterm in list(old.getITerms()):
                odb.dbInst.destroy(iterm.getInst())
            odb.dbNet.destroy(old)
    bterm.connect(net)


def clock_source(inst):
    """The clock port that reaches the register, through clock gates, buffers and inverters."""
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        inputs = [iterm for iterm in driver.getITerms() if iterm.isInputSignal()]
        clock = driver.findITerm("CLK") or (inputs[0] if len(inputs) == 1 else None)
        if clock is None:
            return None
        net = clock.getNet()
    return None


def order(flops, count):
    """Cut the flops into vertical stripes, each walked down its west half and up its east half."""
    flops = sorted(flops, key=lambda inst: inst.getLocation()[0])
    band = int(2.16 * block.getDbUnitsPerMicron())
    chains = []
    for index in range(count):
        stripe = flops[index * len(flops) // count:(index + 1) * len(flops) // count]
        middle = len(stripe) // 2
        west, east = stripe[:middle], stripe[middle:]
        west.sort(key=lambda inst: (-(inst.getLocation()[1] // band), inst.getLocation()[0] * (1 if inst.getLocation()[1] // band % 2 else -1)))
        east.sort(key=lambda inst: (inst.getLocation()[1] // band, inst.getLocation()[0] * (1 if inst.getLocation()[1] // band % 2 else -1)))
        chain = west + east
        # Never end a chain on a synchronizer's first stage, whose output must feed only the second.
        while chain and "stage1" in chain[-1].getName():
            chain.insert(0, chain.pop())
        chains.append(chain)
    return chains


# Bring each partition's chains to the top's scan ports
for inst in block.getInsts():
    found = re.match(r"u_member(\d+)$", inst.getName())
    if not found or not inst.getMaster().isBlock():
        continue
    member = int(found.group(1))
    for chain in range(4):
        port = 4 * member + chain
        inst.findITerm(f"scan_in[{chain}]").connect(port_net(f"scan_in[{port}]"))
        drive_port(f"scan_out[{port}]", output_net(inst.findITerm(f"scan_out[{chain}]")))
    print(f"Connected the chains of {inst.getName()} to scan ports {4 * member} to {4 * member + 3}")

# Group the scan flops by clock
domains = {}
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("SDFH"):
        domains.setdefault(clock_source(inst), []).append(inst)

# Stitch each clock's chains, in the order given by SCAN_CHAINS (clock:first_port:chains)
for setting in os.environ["SCAN_CHAINS"].split():
    clock, first, count = setting.split(":")
    flops = domains.pop(clock, [])
    assert flops, f"no scan flip-flop is clocked by {clock}"
    for index, chain in enumerate(order(flops, int(count))):
        port = int(first) + index
        previous = port_net(f"scan_in[{port}]")
        for flop in chain:
            flop.findITerm("SI").connect(previous)
            previous = output_net(flop.findITerm("QN"))
        drive_port(f"scan_out[{port}]", previous)
        print(f"Chain {port} on {clock}: {len(chain)} flip-flops")
assert not domains, f"scan flip-flops on clocks that no chain serves: {sorted(map(str, domains))}"
save(design)
