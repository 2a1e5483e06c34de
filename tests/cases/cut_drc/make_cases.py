"""Writes the layouts that the cut DRC check is tested on (scripts/cut_drc.py).

Generated into the folder given as the only argument; nothing here is committed but this
generator. Each layout has a top cell cut_case and, except no_block, one instance of a block
cell blk at (100, 100) um holding a TopMetal1 plate of 20 x 20 um:

  fill_over_block.gds  the top's TopMetal1 fill meets the block's metal: a 5 x 10 um filler
                       1 um from the plate (TM1Fil.c) and a 12 x 12 um filler over the block
                       (TM1Fil.a1); must fail on both
  fill_clear.gds       the top's one 5 x 10 um TopMetal1 filler 10 um from the plate: must pass
  no_block.gds         the plate and the filler in the top cell, no block: must not run
  own_fault.gds        a 12 x 12 um TopMetal1 filler inside the block (TM1Fil.a1 of the block's
                       own) and the top's filler of fill_clear: must pass, listing the block's
                       own marker
  own_and_top.gds      own_fault with the top's filler of fill_over_block 1 um from the plate:
                       must fail on TM1Fil.c
  two_blocks.gds       a second instance of the block at (300, 100) um, and the top's filler
                       1 um from its plate only: must fail on TM1Fil.c, in the second cut
"""
import sys
from pathlib import Path

import klayout.db as db

TOPMETAL1 = (126, 0)
TOPMETAL1_FILL = (126, 22)


def case(path, with_block, fillers, block_fillers=(), instances=((100, 100),)):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("cut_case")
    plate = layout.layer(*TOPMETAL1)
    fill = layout.layer(*TOPMETAL1_FILL)
    if with_block:
        block = layout.create_cell("blk")
        block.shapes(plate).insert(db.DBox(0, 0, 20, 20))
        for box in block_fillers:
            block.shapes(fill).insert(db.DBox(*box))
        for x, y in instances:
            top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(db.DVector(x, y))))
    else:
        top.shapes(plate).insert(db.DBox(100, 100, 120, 120))
    for box in fillers:
        top.shapes(fill).insert(db.DBox(*box))
    layout.write(str(path))


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    case(out / "fill_over_block.gds", True, [(121, 105, 126, 115), (104, 104, 116, 116)])
    case(out / "fill_clear.gds", True, [(130, 105, 135, 115)])
    case(out / "no_block.gds", False, [(130, 105, 135, 115)])
    case(out / "own_fault.gds", True, [(130, 105, 135, 115)], [(-30, 0, -18, 12)])
    case(out / "own_and_top.gds", True, [(121, 105, 126, 115)], [(-30, 0, -18, 12)])
    case(out / "two_blocks.gds", True, [(321, 105, 326, 115)], instances=((100, 100), (300, 100)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
