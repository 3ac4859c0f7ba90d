# Top-level floorplan

import math
import os
import re

import odb

from design_db import open_design, save, um
from pins import draw_pin, matching, place_pins

tech, design = open_design()
block = design.getBlock()
margin = float(os.environ["CORE_MARGIN"])


def snap(value, grid):
    return math.floor(round(value / grid, 6)) * grid


# Find the partitions in member order
members = [inst for inst in block.getInsts() if inst.getMaster().getName() == "llr_member"]
members.sort(key=lambda inst: int(re.search(r"(\d+)$", inst.getName()).group(1)))
assert [inst.getName() for inst in members] == [f"u_member{i}" for i in range(8)], "expected u_member0 to u_member7"
width = members[0].getMaster().getWidth() / 1000
height = members[0].getMaster().getHeight() / 1000

# Size the die: one row of partitions under the spine
# A partition's origin stays on a multiple of 0.432 um, so that its pins and rows line up with the top's tracks and sites.
pitch = snap(width + float(os.environ["PARTITION_CHANNEL"]), 0.432)
row_width = 7 * pitch + width
die_width = snap(row_width + 2 * float(os.environ["SIDE_MARGIN"]), 0.432)
die_height = snap(margin + height + float(os.environ["SPINE_HEIGHT"]) + margin, 2.16)
print(f"Partitions {width:.3f} x {height:.3f} um, channels {pitch - width:.3f} um")
print(f"Die {die_width:.3f} x {die_height:.3f} um")

# Make the die, rows and tracks
design.evalTclString(
    f"initialize_floorplan -die_area {{0 0 {die_width:.3f} {die_height:.3f}}}"
    f" -core_area {{{margin} {margin} {die_width - margin:.3f} {die_height - margin:.3f}}}"
    f" -site {os.environ['SITE']}")
design.evalTclString(f"source {os.environ['TRACKS_TCL']}")

# Remove the reserved M7 tracks, every third one counted from the die's west edge
# The chip's buses use tracks k with k mod 3 = 0, so the router is given only tracks 1 and 2 of each three.
m7 = tech.getDB().getTech().findLayer("M7")
grid = block.findTrackGrid(m7)
origin, count, step = grid.getGridPatternX(0)
y_patterns = [grid.getGridPatternY(index) for index in range(grid.getNumGridPatternsY())]
odb.dbTrackGrid_destroy(grid)
grid = odb.dbTrackGrid_create(block, m7)
for first in (1, 2):
    grid.addGridPatternX(origin + first * step, (count - first + 2) // 3, 3 * step)
for pattern in y_patterns:
    grid.addGridPatternY(*pattern)
print(f"Kept {len(grid.getGridX())} of {count} M7 tracks")

# Place the partitions along the south edge of the core
x0 = snap((die_width - row_width) / 2, 0.432)
for index, inst in enumerate(members):
    inst.setOrient("R0")
    inst.setLocation(um(block, x0 + index * pitch), um(block, margin))
    inst.setPlacementStatus("FIRM")
    print(f"Placed {inst.getName()} at {x0 + index * pitch:.3f} {margin:.3f}")

# Keep cells out of the channels beside the partitions
# In run R27's trial, global placement put about 400 cells into the channels beside the middle partitions, whose wires
# then crossed the partitions' blocked layers, where the trial global route left most of its 1,622 overflows.
partition_top = margin + height
for index in range(len(members) + 1):
    left = margin if index == 0 else x0 + (index - 1) * pitch + width
    right = die_width - margin if index == len(members) else x0 + index * pitch
    odb.dbBlockage_create(block, um(block, left), um(block, margin), um(block, right), um(block, partition_top))
print(f"Kept cells out of {len(members) + 1} channels beside the partitions")

# Place member pins straight below the partition's own, in member order
for index, inst in enumerate(members):
    for iterm in inst.getITerms():
        name = iterm.getMTerm().getName()
        if not re.match(r"(mrx|mtx)_", name):
            continue
        port = re.sub(r"^(mrx|mtx)_", lambda found: f"{found.group(1)}{index}_", name)
        shape = iterm.getMTerm().getMPins()[0].getGeometry()[0]
        x = inst.getLocation()[0] + (shape.xMin() + shape.xMax()) // 2
        draw_pin(block, port, "BOTTOM", shape.getTechLayer(), x)
print("Placed member pins under their partitions")

# Place switch lanes above their partition, in lane order, and the core clock at the north centre.
# Each partition's four scan chains come in and out above it too: from the west edge they would cross up to 1 mm of
# the spine. The top's own chains on clk (ports 32 to 35) cut the spine into four stripes west to east, and each
# starts and ends at the stripe's north end, which lies over the west edge of partitions 1, 3, 5 and 7.
pin_layers = os.environ["PIN_LAYERS"].split()
chain_settings = {setting.split(":")[0]: setting.split(":")[1:] for setting in os.environ["SCAN_CHAINS"].split()}
first_chain, top_chains = map(int, chain_settings["clk"])
pclk_chain = int(chain_settings["pclk"][0])
for index, inst in enumerate(members):
    x = inst.getLocation()[0] / 1000
    names = []
    if index % 2 == 1 and index // 2 < top_chains:
        names += [f"scan_in[{first_chain + index // 2}]", f"scan_out[{first_chain + index // 2}]"]
    names += [f"scan_in[{4 * index + chain}]" for chain in range(4)] + [f"scan_out[{4 * index + chain}]" for chain in range(4)]
    names += matching(block, [f"swe{index}_*", f"swi{index}_*"])
    place_pins(block, "TOP", [], pin_layers, start=x + 1, end=x + width - 1, names=names)
centre = die_width / 2
place_pins(block, "TOP", ["clk"], pin_layers, start=centre - 1, end=centre + 1)

# Place APB, the pclk scan chain, the scan enable, resets and pclk on the west edge of the spine
spine_bottom = margin + height + 2
west = matching(block, ["pclk", "presetn", "apb_*", "rst_n", "test_mode", "scan_en"]) + [f"scan_in[{pclk_chain}]", f"scan_out[{pclk_chain}]"]
place_pins(block, "LEFT", [], ["M4", "M6"], start=spine_bottom, end=die_height - 2, names=west)

unplaced = [bterm.getName() for bterm in block.getBTerms() if not bterm.getBPins() and bterm.getSigType() == "SIGNAL"]
assert not unplaced, f"ports left without a pin: {unplaced[:5]}"

# Insert tap and end cells
design.evalTclString(
    f"tapcell -distance 25 -tapcell_master {os.environ['TAP_CELL']} -endcap_master {os.environ['TAP_CELL']}"
    " -halo_width_x 2 -halo_width_y 2")
save(design)
