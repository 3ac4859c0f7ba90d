# Pin placement on one die edge

import fnmatch
import os
import re

import odb


def bit_order(name):
    found = re.match(r"(.*?)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, -1)


def matching(block, patterns):
    names = sorted((bterm.getName() for bterm in block.getBTerms()), key=bit_order)
    chosen = []
    for pattern in patterns:
        chosen += [name for name in names if fnmatch.fnmatchcase(name, pattern) and name not in chosen]
    return chosen


def draw_pin(block, name, side, layer, track):
    """Draw a port's pin on one track of the layer, 0.4 um deep from the die edge."""
    die = block.getDieArea()
    half_width = layer.getWidth() // 2
    depth = int(0.4 * block.getDbUnitsPerMicron())
    bterm = block.findBTerm(name)
    for old in list(bterm.getBPins()):
        odb.dbBPin.destroy(old)
    pin = odb.dbBPin.create(bterm)
    if side == "BOTTOM":
        box = (track - half_width, die.yMin(), track + half_width, die.yMin() + depth)
    elif side == "TOP":
        box = (track - half_width, die.yMax() - depth, track + half_width, die.yMax())
    elif side == "LEFT":
        box = (die.xMin(), track - half_width, die.xMin() + depth, track + half_width)
    else:
        box = (die.xMax() - depth, track - half_width, die.xMax(), track + half_width)
    odb.dbBox.create(pin, layer, *box)
    pin.setPlacementStatus("FIRM")


def place_pins(block, side, patterns, layers, start=None, end=None, names=None):
    """Spread the ports that match the patterns, in pattern and bit order, over one edge between start and end (um).
    Neighbouring pins alternate between the given layers."""
    tech = block.getTech()
    layers = [tech.findLayer(name) for name in layers]
    die = block.getDieArea()
    names = names or matching(block, patterns)
    assert names, f"no port matches {patterns}"
    horizontal = side in ("BOTTOM", "TOP")
    unit = block.getDbUnitsPerMicron()
    low = int(start * unit) if start is not None else (die.xMin() if horizontal else die.yMin()) + 2 * unit
    high = int(end * unit) if end is not None else (die.xMax() if horizontal else die.yMax()) - 2 * unit
    tracks = {}
    for layer in layers:
        grid = block.findTrackGrid(layer)
        tracks[layer.getName()] = [track for track in (grid.getGridX() if horizontal else grid.getGridY()) if low <= track <= high]
    step = (high - low) / len(names)
    fewest = min(len(usable) for usable in tracks.values()) * len(layers) / len(names)
    assert fewest >= 2, f"{len(names)} pins do not fit on the {side.lower()} edge between {low / unit} and {high / unit} um"

    # Draw each pin on the track nearest its place, at the edge
    for index, name in enumerate(names):
        layer = layers[index % len(layers)]
        usable = tracks[layer.getName()]
        wanted = low + (index + 0.5) * step
        track = min(usable, key=lambda track: abs(track - wanted))
        usable.remove(track)
        draw_pin(block, name, side, layer, track)
    print(f"Placed {len(names)} pins on the {side.lower()} edge, {step / unit:.3f} um apart")
    return names
