#!/usr/bin/env python3
"""Write a broken copy of the LEF abstract: 1 um short, VDD on M8, pix_tvalid on M5, enc_tlast
gone, no obstruction on M3, and an M4 obstruction over the whole die that buries the pins.

Usage: lef_bad.py GOOD.lef BAD.lef
"""
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: lef_bad.py GOOD.lef BAD.lef")
        return 2
    out = []
    pin = None
    in_obs = False
    dropping = False
    size = None
    done = set()
    for line in open(sys.argv[1]):
        words = line.replace(";", " ").split()
        if words[:1] == ["SIZE"]:
            size = (words[1], float(words[3]))
            line = line.replace(words[3], "%g" % (size[1] - 1.0), 1)
            done.add("size")
        elif words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and words[1:2] == [pin]:
            pin = None
            if words[1] == "enc_tlast":
                done.add("pin")
                continue
        elif words[:1] == ["OBS"]:
            in_obs = True
            out.append(line)
            out.append("      LAYER M4 ;\n        RECT  0 0 %s %g ;\n" % (size[0], size[1]))
            done.add("buried")
            continue
        if pin == "enc_tlast":
            continue
        if pin == "VDD" and words[:2] == ["LAYER", "M9"]:
            line = line.replace("M9", "M8")
            done.add("supply")
        if pin == "pix_tvalid" and words[:2] == ["LAYER", "M4"]:
            line = line.replace("M4", "M5")
            done.add("side")
        if in_obs and words[:1] == ["LAYER"]:
            dropping = words[1] == "M3"
            if dropping:
                done.add("open")
        if in_obs and words[:1] == ["END"]:
            in_obs = dropping = False
        if dropping:
            continue
        out.append(line)
    wanted = {"size", "pin", "buried", "supply", "side", "open"}
    if done != wanted:
        print("lef_bad: %s lacks what the faults change: %s" % (sys.argv[1], " ".join(sorted(wanted - done))))
        return 2
    with open(sys.argv[2], "w") as handle:
        handle.writelines(out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
