#!/usr/bin/env python3
import sys

import klayout.db as db

USAGE = "usage: drc_extra_nwell_narrow.py IN.gds OUT.gds X Y (adds a 0.40 x 2.00 um NWell box at X,Y um to the top cell, which breaks NW.a)"
NWELL = (31, 0)
WIDTH, HEIGHT = 0.40, 2.00  # NW.a asks for 0.62 um
CLEARANCE = 3.0

# Activ, GatPoly, Cont, nSD, pSD, DigiBnd, SRAM, SalBlock, NWell, nBuLay, ThickGateOx, PWell, Recog diode
FRONT_END = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (16, 0), (25, 0), (28, 0), (31, 0), (32, 0), (44, 0),
             (46, 0), (46, 21), (99, 31)]


def main():
    if len(sys.argv) != 5:
        raise SystemExit(USAGE)
    source, target = sys.argv[1], sys.argv[2]
    x, y = float(sys.argv[3]), float(sys.argv[4])

    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    box = db.DBox(x, y, x + WIDTH, y + HEIGHT)

    # The spot must be clear of front-end shapes, so that NW.a is the only rule broken.
    search = box.enlarged(CLEARANCE, CLEARANCE)
    for number, datatype in FRONT_END:
        index = layout.find_layer(number, datatype)
        if index is not None and not top.begin_shapes_rec_touching(index, search).at_end():
            raise SystemExit(f"FAIL {box} is within {CLEARANCE:g} um of layer {number}/{datatype}")

    top.shapes(layout.layer(*NWELL)).insert(box)
    layout.write(target)
    print(f"{target}: NWell {box} in {top.name}")


if __name__ == "__main__":
    main()
