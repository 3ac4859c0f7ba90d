# Instance boxes for the layout picture

import os

from design_db import open_design

tech, design = open_design()
block = design.getBlock()
scale = block.getDbUnitsPerMicron()
outline = block.getDieArea()

# Write the die, then one box per placed instance with its unit
with open(os.environ["BOXES"], "w") as out:
    out.write(f"die {outline.xMin() / scale} {outline.yMin() / scale} {outline.xMax() / scale} {outline.yMax() / scale}\n")
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "ENDCAP_PRE", "ENDCAP_POST", "ENDCAP"):
            continue
        name = inst.getName()
        # Registers keep their unit's instance name, while synthesis names other cells by number
        prefix = name.split(".")[0]
        unit = "macro" if master.isBlock() else prefix if prefix.startswith("u_") else "logic"
        box = inst.getBBox()
        out.write(f"{unit} {box.xMin() / scale} {box.yMin() / scale} {box.xMax() / scale} {box.yMax() / scale}\n")
print("wrote", os.environ["BOXES"])
