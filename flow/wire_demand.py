# Wire demand map of a placed level

import os

import numpy as np
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
step = float(os.environ.get("STEP_UM", "10"))
columns = int(die.xMax() / dbu / step) + 1
rows = int(die.yMax() / dbu / step) + 1

# Track length per um2 on M2 to M7, less the global route's 0.25 adjustment
pitches = (0.039, 0.036, 0.048, 0.048, 0.064, 0.096)
capacity = sum(1.0 / pitch for pitch in pitches) * 0.75


def pin_points(net):
    points = []
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if not found:
            box = iterm.getInst().getBBox()
            x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        points.append((x / dbu, y / dbu))
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            box = pin.getBBox()
            points.append(((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu))
    return points


# Spread each net's half perimeter evenly over its bounding box
# The clock is left out: before the tree it is one net of every register.
edges = np.zeros((columns + 1, rows + 1))
counted = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.getName() == "clk":
        continue
    points = pin_points(net)
    if len(points) < 2:
        continue
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    width = max(max(xs) - min(xs), step)
    height = max(max(ys) - min(ys), step)
    density = (max(xs) - min(xs) + max(ys) - min(ys)) / (width * height)
    left, bottom = int(min(xs) / step), int(min(ys) / step)
    right = min(max(int((min(xs) + width) / step), left + 1), columns)
    top = min(max(int((min(ys) + height) / step), bottom + 1), rows)
    edges[left, bottom] += density
    edges[right, bottom] -= density
    edges[left, top] -= density
    edges[right, top] += density
    counted += 1
use = edges.cumsum(0).cumsum(1)[:columns, :rows] / capacity

# Report the share of tracks that the wires need
print("Nets %d, squares of %.0f um, %.1f um of track per um2" % (counted, step, capacity))
flat = use.flatten()
for level in (0.5, 0.7, 0.9, 1.0, 1.2):
    print("Squares over %3.0f%%: %d" % (100 * level, int((flat > level).sum())))
for index in np.argsort(-flat)[:10]:
    column, row = divmod(int(index), rows)
    print("Square at x %5.0f y %4.0f um: %.0f%%" % (column * step, row * step, 100 * flat[index]))
