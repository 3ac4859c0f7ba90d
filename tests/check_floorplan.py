# Floorplan and scan checks on a placed level

import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

level = os.environ["LEVEL"]
failures = []
# Open items, by the first word of each row of signoff/pending
pending = {line.split()[0] for line in open(os.environ.get("PENDING", "signoff/pending")) if line.strip()}


def check(passed, message, row=None):
    """Print one target's outcome; a miss fails unless the open item named by row stands in the pending list."""
    if passed:
        print(f"pass: {message}")
    elif row in pending:
        print(f"OPEN: {message} (a miss, listed as {row} in signoff/pending)")
    else:
        print(f"FAIL: {message}")
        failures.append(message)


def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*(?:export\s+)?(\w+)\s*:?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


# Read the flow's settings and the placed database
settings = read_settings(os.environ["SETTINGS"])
tech = Tech()
design = Design(tech)
design.readDb(os.environ["DB"])
block = design.getBlock()
unit = block.getDbUnitsPerMicron()
die, core = block.getDieArea(), block.getCoreArea()
print(f"Checking {level} in {os.environ['DB']} against {os.environ['SETTINGS']}")


def um(value):
    return value / unit


def pins_of(pattern):
    return [bterm for bterm in block.getBTerms() if fnmatch.fnmatchcase(bterm.getName(), pattern)]


def pin_box(bterm):
    pins = bterm.getBPins()
    return pins[0].getBBox() if pins else None


def on_side(bterm, side):
    box = pin_box(bterm)
    if box is None:
        return False
    return {"south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax(),
            "west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax()}[side]


def all_on_side(patterns, side):
    ports = [bterm for pattern in patterns for bterm in pins_of(pattern)]
    wrong = [bterm.getName() for bterm in ports if not on_side(bterm, side)]
    check(ports and not wrong, f"{len(ports)} ports {' '.join(patterns)} on the {side} edge" + (f", not {wrong[:3]}" if wrong else ""))


def utilization():
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    return area / (core.dx() * core.dy())


# Routing layers and supply pins
top_layer = {"llr_member": "M6", "llr_port": "M7"}[level]
check(settings.get("TOP_ROUTING_LAYER") == top_layer, f"signal routing stops at {top_layer} (set {settings.get('TOP_ROUTING_LAYER')})")
top_number = int(top_layer[1:])
high = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
        for pin in bterm.getBPins() for box in pin.getBoxes() if int(box.getTechLayer().getName()[1:]) > top_number]
check(not high, f"no signal pin above {top_layer}" + (f", not {high[:3]}" if high else ""))
for net in ("VDD", "VSS"):
    supply = block.findNet(net)
    layers = sorted({box.getTechLayer().getName() for bterm in (supply.getBTerms() if supply else []) for pin in bterm.getBPins() for box in pin.getBoxes()})
    if level == "llr_member":
        check(layers == ["M6"], f"{net} pins on M6 alone (found {layers})")
    else:
        check(supply is not None and supply.isSpecial(), f"{net} is a special net fed from bumps")

if level == "llr_member":
    # Utilization with macros, sized by the floorplan
    check(settings.get("UTILIZATION") == "0.53", f"floorplan sized for 53% utilization (set {settings.get('UTILIZATION')})",
          "partition_outline")
    placed = utilization()
    check(0.50 <= placed <= 0.60, f"placed utilization {100 * placed:.1f}%, cells, taps and macros over the core",
          "partition_outline")

    # Memories: the retry buffer's RAMs on the west edge and the bank's on the east, or one row of facing pairs
    rams = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128"), key=lambda inst: inst.getBBox().xMin())
    regfiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeregfile_64x64"]
    check(len(rams) == 6 and len(regfiles) == 1, f"{len(rams)} RAMs and {len(regfiles)} register file")
    layout = settings.get("MACRO_LAYOUT")
    check(layout in ("row", "columns"), f"macro layout row or columns (set {layout})")
    if layout == "columns":
        west, east = rams[:3], rams[3:]
        check(all("u_retry" in inst.getName() for inst in west), "the retry buffer's RAMs on the west edge")
        check(all(inst.getBBox().xMin() == core.xMin() for inst in west), "west column flush with the core's west edge")
        check(all(inst.getBBox().xMax() <= core.xMax() and core.xMax() - inst.getBBox().xMax() < 0.1 * unit for inst in east), "east column flush with the core's east edge")
        check(all(inst.getOrient() == "MY" for inst in west) and all(inst.getOrient() == "R0" for inst in east),
              f"RAM pins facing the core, west to east {[inst.getOrient() for inst in rams]}")
        for column in (west, east):
            column = sorted(column, key=lambda inst: inst.getBBox().yMin())
            gaps = [um(upper.getBBox().yMin() - lower.getBBox().yMax()) for lower, upper in zip(column, column[1:])]
            check(all(4.0 <= gap <= 5.0 for gap in gaps), f"RAMs stacked {', '.join(f'{gap:.2f}' for gap in gaps)} um apart")
            middle = (column[0].getBBox().yMin() + column[-1].getBBox().yMax()) / 2
            check(abs(middle - (core.yMin() + core.yMax()) / 2) < 0.05 * core.dy(), f"column centred, at {um(middle):.1f} of {um(core.yMax()):.1f} um")
    else:
        check(len({inst.getLocation()[1] for inst in rams}) == 1, "the RAMs share one row")
        check([inst.getOrient() for inst in rams] == ["MY", "R0"] * 3, f"RAM orientations west to east {[inst.getOrient() for inst in rams]}")
        channels = [um(rams[2 * pair + 1].getBBox().xMin() - rams[2 * pair].getBBox().xMax()) for pair in range(3)]
        check(all(7.0 <= width <= 9.0 for width in channels), f"pin channels of {', '.join(f'{width:.2f}' for width in channels)} um")
        middle = (rams[0].getBBox().yMin() + rams[0].getBBox().yMax()) / 2
        check(abs(middle - (core.yMin() + core.yMax()) / 2) < 0.2 * core.dy(), f"RAM row across the middle, at {um(middle):.1f} of {um(core.yMax()):.1f} um")
    if regfiles:
        north = max(inst.getBBox().yMax() for inst in rams) if layout != "columns" else (core.yMin() + core.yMax()) / 2
        check(regfiles[0].getBBox().yMin() >= north, "register file in the north band")

    # Keep-outs: no row within 2 um of a memory, and blocked pin channels
    near = [row.getName() for row in block.getRows() for inst in rams + regfiles
            if row.getBBox().xMin() < inst.getBBox().xMax() + 2 * unit - 1 and inst.getBBox().xMin() - 2 * unit + 1 < row.getBBox().xMax()
            and row.getBBox().yMin() < inst.getBBox().yMax() + 2 * unit - 1 and inst.getBBox().yMin() - 2 * unit + 1 < row.getBBox().yMax()]
    check(not near, "no row within 2 um of a memory" + (f", not {near[:3]}" if near else ""))
    if layout != "columns":
        blocked = [blockage for blockage in block.getBlockages() if blockage.isSoft()]
        check(len(blocked) >= 3, f"{len(blocked)} soft blockages over the pin channels")

    # Pin sides
    all_on_side(["mrx_*", "mtx_*"], "south")
    all_on_side(["etx_*", "rls_*", "rdat_*", "rpl_*", "reg_*"], "north")
    chains = [(f"scan_in[{chain}]", f"scan_out[{chain}]") for chain in range(4)]
else:
    # Partitions: one row on the south edge, in member order, channels of at most 12 um
    members = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "llr_member"), key=lambda inst: inst.getBBox().xMin())
    check([inst.getName() for inst in members] == [f"u_member{i}" for i in range(8)], "partitions u_member0 to u_member7 west to east")
    check(all(inst.getOrient() == "R0" for inst in members), "partitions in R0")
    check(len({inst.getBBox().yMin() for inst in members}) == 1 and members[0].getBBox().yMin() - die.yMin() < 5 * unit, "partitions in one row at the south edge")
    channels = [um(right.getBBox().xMin() - left.getBBox().xMax()) for left, right in zip(members, members[1:])]
    check(channels and max(channels) <= 12.0 and min(channels) > 0, f"channels of {min(channels, default=0):.3f} to {max(channels, default=0):.3f} um")
    check(abs(um(die.dx()) - 1140) < 30 and abs(um(die.dy()) - 335) < 30, f"die {um(die.dx()):.1f} x {um(die.dy()):.1f} um")

    # Pin sides, member and lane ports by partition
    for index, inst in enumerate(members):
        box = inst.getBBox()
        lanes = pins_of(f"mrx{index}_*") + pins_of(f"mtx{index}_*")
        below = [bterm for bterm in lanes if on_side(bterm, "south") and box.xMin() <= pin_box(bterm).xMin() <= box.xMax()]
        check(lanes and len(below) == len(lanes), f"member {index} ports below u_member{index}")
        switch = pins_of(f"swe{index}_*") + pins_of(f"swi{index}_*")
        above = [bterm for bterm in switch if on_side(bterm, "north") and box.xMin() <= pin_box(bterm).xMin() <= box.xMax()]
        check(switch and len(above) == len(switch), f"lane {index} ports on the north edge above u_member{index}")
        scan = [block.findBTerm(f"scan_{way}[{4 * index + chain}]") for way in ("in", "out") for chain in range(4)]
        above = [bterm for bterm in scan if bterm and on_side(bterm, "north") and box.xMin() <= pin_box(bterm).xMin() <= box.xMax()]
        check(len(above) == 8, f"scan ports {4 * index} to {4 * index + 3} of u_member{index} on the north edge above it")
    for chain in range(32, 36):
        ports = [block.findBTerm(f"scan_{way}[{chain}]") for way in ("in", "out")]
        check(all(bterm and on_side(bterm, "north") for bterm in ports), f"scan ports {chain} of the clk chains on the north edge")
    all_on_side(["apb_*", "scan_en", "scan_in[[]36]", "scan_out[[]36]", "test_mode", "rst_n", "presetn", "pclk"], "west")
    clock = block.findBTerm("clk")
    check(on_side(clock, "north") and abs(pin_box(clock).xMin() - die.dx() / 2) < 10 * unit, "clk at the north centre")

    # Reserved M7 tracks: not in the router's grid, and no shape on one
    m7 = tech.getDB().getTech().findLayer("M7")
    pitch, offset = int(0.064 * unit), int(0.016 * unit)
    half = m7.getWidth() // 2
    reserved = lambda x: (x - die.xMin() - offset) % (3 * pitch) == 0
    grid = block.findTrackGrid(m7)
    check(grid is not None and not any(map(reserved, grid.getGridX())), "no reserved M7 track in the routing grid")
    touching = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() != m7:
                    continue
                base = die.xMin() + offset
                first = (box.xMin() - half - base) // (3 * pitch)
                last = (box.xMax() + half - base) // (3 * pitch) + 1
                if any(box.xMin() < base + 3 * pitch * k + half and box.xMax() > base + 3 * pitch * k - half for k in range(first, last + 1)):
                    touching.append(net.getName())
    check(not touching, f"no supply shape on a reserved M7 track" + (f", {len(touching)} found" if touching else ""))
    chains = [(f"scan_in[{chain}]", f"scan_out[{chain}]") for chain in range(32, 37)]

# Scan: every flop replaced, each chain from its input to its output within one clock
flops = [inst for inst in block.getInsts() if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
         and not inst.getMaster().getName().startswith("ICG")]
plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF")]
check(not plain, f"{len(flops)} flip-flops, all scan" + (f", not {plain[:3]}" if plain else ""))


def clock_of(inst):
    net = inst.findITerm("CLK").getNet()
    while net is not None and not net.getBTerms():
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        clock = driver.findITerm("CLK") or next(iterm for iterm in driver.getITerms() if iterm.isInputSignal())
        net = clock.getNet()
    return net.getBTerms()[0].getName() if net is not None else None


def through_buffers(net):
    """The nets that a net reaches through buffers and inverters, itself first."""
    reached = [net]
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster()
        if iterm.isInputSignal() and re.match(r"(BUF|INV|HB)", master.getName()):
            output = next(pin for pin in iterm.getInst().getITerms() if pin.isOutputSignal())
            if output.getNet() is not None:
                reached += through_buffers(output.getNet())
    return reached


stitched = 0
for scan_in, scan_out in chains:
    net = block.findBTerm(scan_in).getNet()
    chain, clocks = [], set()
    while net is not None:
        nets = through_buffers(net)
        loads = [iterm for each in nets for iterm in each.getITerms() if iterm.getMTerm().getName() == "SI"]
        if scan_out in {bterm.getName() for each in nets for bterm in each.getBTerms()} or len(loads) != 1:
            break
        flop = loads[0].getInst()
        chain.append(flop)
        clocks.add(clock_of(flop))
        net = flop.findITerm("QN").getNet()
    ends = net is not None and scan_out in {bterm.getName() for each in through_buffers(net) for bterm in each.getBTerms()}
    check(chain and ends and len(clocks) == 1, f"chain {scan_in} to {scan_out}: {len(chain)} flip-flops on {sorted(map(str, clocks))}")
    if chain:
        check("stage1" not in chain[-1].getName(), f"chain {scan_in} does not end on a synchronizer's first stage")
    stitched += len(chain)
check(stitched == len(flops), f"{stitched} of {len(flops)} flip-flops on the checked chains")

# Partition chains brought to the top's scan ports
if level == "llr_port":
    for inst in members:
        index = int(inst.getName()[len("u_member"):])
        for chain in range(4):
            port = 4 * index + chain
            start = block.findBTerm(f"scan_in[{port}]").getNet()
            into = {iterm.getInst().getName() + "/" + iterm.getMTerm().getName()
                    for net in (through_buffers(start) if start else []) for iterm in net.getITerms()}
            source = inst.findITerm(f"scan_out[{chain}]").getNet()
            out = source is not None and f"scan_out[{port}]" in {bterm.getName() for net in through_buffers(source) for bterm in net.getBTerms()}
            check(f"{inst.getName()}/scan_in[{chain}]" in into and out, f"partition chain {inst.getName()} {chain} on scan ports {port}")

# Verdict
print(f"{len(failures)} failed")
sys.exit(1 if failures else 0)
