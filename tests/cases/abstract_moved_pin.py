#!/usr/bin/env python3
"""Write a copy of a LEF abstract with one pin moved: pix_tvalid's shapes 0.72 um (five M4 tracks) up.

Usage: abstract_moved_pin.py GOOD.lef BAD.lef
"""
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: abstract_moved_pin.py GOOD.lef BAD.lef")
        return 2
    out = []
    pin = None
    moved = 0
    for line in open(sys.argv[1]):
        words = line.replace(";", " ").split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and words[1:2] == [pin]:
            pin = None
        elif pin == "pix_tvalid" and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            line = "              RECT  %g %g %g %g ;\n" % (x0, y0 + 0.72, x1, y1 + 0.72)
            moved += 1
        out.append(line)
    if not moved:
        print("abstract_moved_pin: no shape of pix_tvalid in " + sys.argv[1])
        return 2
    open(sys.argv[2], "w").writelines(out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
