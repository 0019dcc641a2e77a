#!/usr/bin/env python3
"""Bad input of the mask check: one standard cell of the top cell moved right by one placement site."""
import sys

import klayout.db as db

SITE = 0.054
TOP = "tce"


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: masks_bad.py GOOD.gds OUT_DIR [MASTER]")
    good, out = sys.argv[1:3]
    master = sys.argv[3] if len(sys.argv) == 4 else "SDFHx1_ASAP7_75t_L"
    layout = db.Layout()
    layout.read(good)
    top = layout.cell(TOP)
    cell = layout.cell(master)
    if top is None or cell is None:
        sys.exit("masks_bad: %s has no cell %s or %s" % (good, TOP, master))

    # Lowest, then leftmost, placement of the master
    placed = [inst for inst in top.each_inst() if inst.cell_index == cell.cell_index()]
    if not placed:
        sys.exit("masks_bad: %s is not placed in %s" % (master, TOP))
    inst = min(placed, key=lambda item: (item.dcplx_trans.disp.y, item.dcplx_trans.disp.x))
    before = inst.dcplx_trans.disp
    inst.transform(db.DCplxTrans(db.DVector(SITE, 0)))
    layout.write(out + "/tce.gds")

    # The layers that the master draws, as the check names them in its summary
    drawn = [layout.get_info(layer) for layer in layout.layer_indexes() if not cell.bbox(layer).empty()]
    with open(out + "/expected", "w") as handle:
        handle.writelines("base layer %d/%d \n" % (info.layer, info.datatype) for info in drawn)
    print("masks_bad: %s at (%.3f, %.3f) moved right by %g um, %d layers drawn"
          % (master, before.x, before.y, SITE, len(drawn)))


if __name__ == "__main__":
    main()
