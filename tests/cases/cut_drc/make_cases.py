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
  tm1_fill_space.gds   two 5 x 5 um TopMetal1 fillers of the top 2 um apart, 4 um from the
                       plate: must fail on TM1Fil.b
  tm2_fill_wide.gds    a 12 x 12 um TopMetal2 filler of the top over the block: must fail on
                       TM2Fil.a1
  tm2_fill_space.gds   two 5 x 5 um TopMetal2 fillers of the top over the block, 2 um apart:
                       must fail on TM2Fil.b
  m3_fill_corner.gds   a block whose Metal3 plate fills it to its north-east corner, and a
                       1.5 x 1.5 um Metal3 filler of the top 0.2 um beyond that corner in x and
                       in y (0.28 um apart across the corner): must fail on M3Fil.c
"""
import sys
from pathlib import Path

import klayout.db as db

TOPMETAL1 = (126, 0)
TOPMETAL1_FILL = (126, 22)
TOPMETAL2_FILL = (134, 22)
METAL3 = (30, 0)
METAL3_FILL = (30, 22)


def case(path, with_block, fillers, block_fillers=(), instances=((100, 100),),
         fill_layer=TOPMETAL1_FILL, block_metal3=False):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("cut_case")
    plate = layout.layer(*TOPMETAL1)
    fill = layout.layer(*fill_layer)
    if with_block:
        block = layout.create_cell("blk")
        block.shapes(plate).insert(db.DBox(0, 0, 20, 20))
        if block_metal3:
            block.shapes(layout.layer(*METAL3)).insert(db.DBox(0, 0, 20, 20))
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
    case(out / "tm1_fill_space.gds", True, [(124, 100, 129, 105), (124, 107, 129, 112)])
    case(out / "tm2_fill_wide.gds", True, [(104, 104, 116, 116)], fill_layer=TOPMETAL2_FILL)
    case(out / "tm2_fill_space.gds", True, [(102, 102, 107, 107), (109, 102, 114, 107)],
         fill_layer=TOPMETAL2_FILL)
    case(out / "m3_fill_corner.gds", True, [(120.2, 120.2, 121.7, 121.7)], fill_layer=METAL3_FILL,
         block_metal3=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
