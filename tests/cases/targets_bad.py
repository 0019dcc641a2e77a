#!/usr/bin/env python3
"""Bad inputs of the targets check: SLVT logic, one clock gate left without its enable, one east pin moved.

Usage: targets_bad.py FINAL.def ABSTRACT.lef OUT.def OUT.lef
"""
import re
import sys

GATE = "u_csc.u_clock_gate.u_cell"
PIN = "enc_tdata[7]"
PIN_SHIFT_UM = 0.2


def main():
    layout, abstract, layout_out, abstract_out = sys.argv[1:5]
    text = open(layout).read()

    # Every combinational cell in LVT becomes its SLVT twin
    components = re.search(r"^COMPONENTS .*?^END COMPONENTS", text, re.S | re.M)
    swapped = re.sub(r"^(\s*- \S+ (?!SDF|DFF|ICG|TAP|FILL|DECAP)\w+_ASAP7_75t_)L ", r"\1SL ",
                     components.group(0), flags=re.M)
    text = text[:components.start()] + swapped + text[components.end():]

    # The gate's enable pin leaves its net
    text, count = re.subn(r" \( %s ENA \)" % re.escape(GATE), "", text)
    if count != 1:
        sys.exit("targets_bad: found the enable of %s %d times" % (GATE, count))

    with open(layout_out, "w") as handle:
        handle.write(text)

    # The pin's shape moves north
    lines = open(abstract).read().split("\n")
    inside = False
    moved = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", PIN]:
            inside = True
        elif words[:2] == ["END", PIN]:
            inside = False
        elif inside and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(w) for w in words[1:5])
            lines[index] = "        RECT  %g %g %g %g ;" % (x0, y0 + PIN_SHIFT_UM, x1, y1 + PIN_SHIFT_UM)
            moved += 1
    if moved == 0:
        sys.exit("targets_bad: no shape of %s" % PIN)
    with open(abstract_out, "w") as handle:
        handle.write("\n".join(lines))
    print("targets_bad: LVT logic made SLVT, %s without ENA, %s moved %.1f um" % (GATE, PIN, PIN_SHIFT_UM))


if __name__ == "__main__":
    main()
