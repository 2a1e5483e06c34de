"""Writes the layouts that the strict antenna check is tested on (scripts/antenna_strict.py).

Generated into the folder given as the only argument; nothing here is committed but this
generator. Each layout holds one NMOS gate of 0.13 x 1 um whose poly is contacted to a plate
of 400 um2, far over the ratio of 200 of the technology LEF:

  plate_m1.gds        the plate on Metal1, no diode: must fail on Metal1
  plate_m1_diode.gds  the same with a diode of 1 um2 joined on Metal1: must pass
  plate_m4_diode_m5.gds
                      the plate on Metal4, joined to the gate through Metal1 to Metal4, and a
                      diode joined to the plate only through Metal5: must fail on Metal4, since
                      a diode counts only from the metal that joins it. The kit's own deck
                      passes it, since it takes any diode on the net.
"""
import sys
from pathlib import Path

import klayout.db as db

LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0),
    "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0), "Via3": (49, 0), "Metal4": (50, 0),
    "Via4": (66, 0), "Metal5": (67, 0),
}
STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]


def box(cell, layout, layer, x0, y0, x1, y1):
    index = layout.layer(*LAYERS[layer])
    cell.shapes(index).insert(db.DBox(x0, y0, x1, y1))


def via_stack(cell, layout, x, y, bottom, top):
    """Metal pads of 0.5 um and vias of 0.19 um at (x, y), from metal `bottom` to `top`."""
    for name in STACK[STACK.index(bottom):STACK.index(top) + 1]:
        if name.startswith("Via"):
            box(cell, layout, name, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
        else:
            box(cell, layout, name, x - 0.25, y - 0.25, x + 0.25, y + 0.25)


def gate(cell, layout):
    box(cell, layout, "Activ", 0.0, 0.0, 2.0, 1.0)
    box(cell, layout, "GatPoly", 0.935, -0.5, 1.065, 1.5)
    box(cell, layout, "GatPoly", 0.7, 1.5, 1.3, 2.0)
    box(cell, layout, "Cont", 0.92, 1.67, 1.08, 1.83)
    box(cell, layout, "Metal1", 0.85, 1.6, 1.15, 3.0)


def diode(cell, layout, x):
    box(cell, layout, "Activ", x, 0.0, x + 1.0, 1.0)
    box(cell, layout, "Cont", x + 0.42, 0.42, x + 0.58, 0.58)
    box(cell, layout, "Metal1", x + 0.3, 0.3, x + 0.7, 1.0)


def write(path, build):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_case")
    build(cell, layout)
    layout.write(str(path))


def plate_m1(cell, layout):
    gate(cell, layout)
    box(cell, layout, "Metal1", -10.0, 3.0, 10.0, 23.0)


def plate_m1_diode(cell, layout):
    plate_m1(cell, layout)
    diode(cell, layout, 5.0)
    box(cell, layout, "Metal1", 5.3, 0.3, 5.7, 3.0)


def plate_m4_diode_m5(cell, layout):
    gate(cell, layout)
    via_stack(cell, layout, 1.0, 2.8, "Metal1", "Metal4")
    box(cell, layout, "Metal4", -10.0, 3.0, 10.0, 23.0)
    # the diode's own stack up to a small Metal4 pad, apart from the plate
    diode(cell, layout, 30.0)
    via_stack(cell, layout, 30.5, 0.75, "Metal1", "Metal5")
    # Metal5 from the diode's stack to the plate, and down onto it
    via_stack(cell, layout, 9.0, 22.0, "Metal4", "Metal5")
    box(cell, layout, "Metal5", 8.75, 0.5, 30.75, 1.0)
    box(cell, layout, "Metal5", 8.75, 0.5, 9.25, 22.25)


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    for name, build in (("plate_m1", plate_m1), ("plate_m1_diode", plate_m1_diode),
                        ("plate_m4_diode_m5", plate_m4_diode_m5)):
        write(out / f"{name}.gds", build)
        print(f"antenna cases: wrote {out / name}.gds")


if __name__ == "__main__":
    main()
