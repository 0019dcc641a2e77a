#!/usr/bin/env python3
"""Hold a LEF abstract to another, pin for pin: the macro's size, each pin's direction, use and port
shapes, and the supply pins. A speed grade replaces the other grade in the SoC row only if nothing
of these differs.

Usage: compare_abstract.py ABSTRACT.lef AGAINST.lef
Exit 0 when the two agree, 1 when something differs, 2 when a file can't be read.
"""
import sys


def cannot_run(message):
    print("compare_abstract: cannot run: " + message)
    sys.exit(2)


def read_abstract(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        cannot_run(str(error))
    size = None
    pins = {}
    pin = None
    layer = None
    in_macro = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            in_macro = True
        elif not in_macro:
            continue
        elif words[0] == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                cannot_run("line %d of %s: %s" % (number, path, line.strip()))
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and pin is None:
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": []}
        elif pin is not None and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            if layer is None or len(words) != 5:
                cannot_run("line %d of %s: %s" % (number, path, line.strip()))
            pins[pin]["shapes"].append((layer,) + tuple(round(float(value), 4) for value in words[1:5]))
        elif pin is not None and words[0] == "END" and words[1:2] == [pin]:
            pin = None
            layer = None
    if size is None or not pins:
        cannot_run("no macro size or no pins in " + path)
    return size, pins


def main():
    if len(sys.argv) != 3:
        cannot_run("usage: compare_abstract.py ABSTRACT.lef AGAINST.lef")
    size, pins = read_abstract(sys.argv[1])
    against_size, against_pins = read_abstract(sys.argv[2])
    results = []

    def check(name, passed, figure):
        results.append(passed)
        print("%-4s %-20s %s" % ("PASS" if passed else "FAIL", name, figure))

    check("size", size == against_size, "%g x %g um against %g x %g um" % (size + against_size))
    missing = sorted(set(against_pins) - set(pins))
    extra = sorted(set(pins) - set(against_pins))
    check("pin names", not missing and not extra, "%d pins; missing %s, extra %s"
          % (len(pins), " ".join(missing[:5]) or "none", " ".join(extra[:5]) or "none"))
    for kind in ("signal", "supply"):
        names = sorted(name for name in set(pins) & set(against_pins)
                       if (against_pins[name]["use"] in ("POWER", "GROUND")) == (kind == "supply"))
        moved = [name for name in names
                 if sorted(pins[name]["shapes"]) != sorted(against_pins[name]["shapes"])
                 or pins[name]["direction"] != against_pins[name]["direction"]
                 or pins[name]["use"] != against_pins[name]["use"]]
        check(kind + " pins", not moved, "%d of %d with the same direction, use and shapes%s"
              % (len(names) - len(moved), len(names), "; differ: " + " ".join(moved[:5]) if moved else ""))
    print("compare_abstract: %d of %d checks pass" % (sum(results), len(results)))
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
