# Area, outline and hold-cell figures of one database, run as: openroad -python -exit odb_figures.py ODB STAGGER_PATTERN
import fnmatch
import re
import sys

import odb

HOLD_NAME = re.compile(r"(^|[./])hold\d+$")
DELAY_MASTER = re.compile(r"^sg13g2_dly")
PHYSICAL_ONLY = ("sg13g2_fill", "sg13g2_decap")


def figure(name, **values):
    print("FIGURE %s %s" % (name, " ".join("%s=%s" % (key, value) for key, value in values.items())))


def area(master, units):
    return master.getWidth() * master.getHeight() / units / units


def main():
    path, stagger_pattern = sys.argv[1], sys.argv[2]
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()

    # outline
    die = block.getDieArea()
    core = block.getCoreArea()
    figure("outline", die_width="%.3f" % (die.dx() / units), die_height="%.3f" % (die.dy() / units),
           core_width="%.3f" % (core.dx() / units), core_height="%.3f" % (core.dy() / units))

    # cells by kind
    cell_area = 0.0
    cell_count = 0
    macro_area = 0.0
    macro_count = 0
    kinds = {"hold": [0, 0.0], "delay": [0, 0.0], "stagger": [0, 0.0]}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        if master.isBlock():
            box = inst.getBBox()
            width = box.getDX()
            height = box.getDY()
            halo = inst.getHalo()
            if halo is not None:
                width += halo.xMin() + halo.xMax()
                height += halo.yMin() + halo.yMax()
            macro_area += width * height / units / units
            macro_count += 1
            continue
        if master.getName().startswith(PHYSICAL_ONLY) or master.getType() == "CORE_SPACER":
            continue
        cell_count += 1
        cell_area += area(master, units)
        if HOLD_NAME.search(name):
            kind = "hold"
        elif DELAY_MASTER.match(master.getName()):
            kind = "stagger" if fnmatch.fnmatchcase(name, stagger_pattern) else "delay"
        else:
            continue
        kinds[kind][0] += 1
        kinds[kind][1] += area(master, units)

    rows = sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows()) / units / units
    figure("area", cells=cell_count, cell_area="%.1f" % cell_area, macros=macro_count,
           macro_area="%.1f" % macro_area, core_area="%.1f" % (core.dx() * core.dy() / units / units),
           row_area="%.1f" % rows)
    for kind, (count, total) in kinds.items():
        figure("cells", kind=kind, count=count, area="%.1f" % total)
    row_heights = sorted({row.getSite().getHeight() / units for row in block.getRows()})
    figure("rows", count=len(list(block.getRows())), height="%.3f" % (row_heights[0] if row_heights else 0.0))
    print("SECTION end")


main()
