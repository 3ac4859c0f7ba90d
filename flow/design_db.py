# Database access for the Python stages

import os

from openroad import Design, Tech


def words(name):
    return os.environ.get(name, "").split()


def open_design(liberty=False):
    tech = Tech()
    source = os.environ["INPUT"]
    if source.endswith(".v"):
        for lef in [os.environ["TECH_LEF"]] + words("CELL_LEFS") + words("MEMORY_LEFS") + words("BLOCK_LEFS"):
            tech.readLef(lef)
    if liberty or source.endswith(".v"):
        for lib in words("SLOW_LIBS") + words("MEMORY_LIBS") + words("BLOCK_SLOW_LIBS"):
            tech.readLiberty(lib)
    design = Design(tech)
    if source.endswith(".v"):
        design.readVerilog(source)
        design.link(os.environ["DESIGN"])
    else:
        design.readDb(source)
    return tech, design


def um(block, value):
    return int(round(value * block.getDbUnitsPerMicron()))


def save(design):
    design.writeDb(os.environ["OUTPUT"])
    print(f"Wrote {os.environ['OUTPUT']}")
