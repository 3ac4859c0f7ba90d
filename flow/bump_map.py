# Bump map of the top level

import os

from design_db import open_design

tech, design = open_design()
die = design.getBlock().getDieArea()
die_width, die_height = die.xMax() / 1000, die.yMax() / 1000
pitch = float(os.environ["BUMP_PITCH"])
origin = float(os.environ["BUMP_ORIGIN"])
pad = 16.0

# Lay VDD on a square array and VSS on the same array shifted by half a pitch in both axes
bumps = []
for net, shift in (("VDD", 0.0), ("VSS", pitch / 2)):
    row = 0
    y = origin + shift
    while y + pad / 2 <= die_height:
        column = 0
        x = origin + shift
        while x + pad / 2 <= die_width:
            bumps.append((f"{net}_{row}_{column}", net, x, y))
            column += 1
            x += pitch
        row += 1
        y += pitch

# Write the map
with open(os.environ['BUMP_MAP'], "w") as table:
    table.write("name,net,x_um,y_um\n")
    for name, net, x, y in bumps:
        table.write(f"{name},{net},{x:.3f},{y:.3f}\n")
print(f"Wrote {len(bumps)} bumps to {os.environ['BUMP_MAP']}")

# Write the feed points for sign-off: points on the M9 strap under each pad, 2 um apart
with open(os.environ['BUMP_SOURCES'], "w") as config:
    config.write("# Bump feed points, written by flow/bump_map.py\n\n[power.sources]\n")
    for net in ("VDD", "VSS"):
        points = [f'["M9", {x:.3f}, {y + offset:.3f}]' for _, owner, x, y in bumps if owner == net for offset in range(-8, 9, 2)]
        config.write(f"{net} = [\n  " + ",\n  ".join(points) + ",\n]\n")
print(f"Wrote the feed points to {os.environ['BUMP_SOURCES']}")
