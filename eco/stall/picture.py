#!/usr/bin/env python3
"""Drawing of the stall flag fix over a picture of the die, as ImageMagick draw commands: the wiring
that release 1.3 adds to release 1.2 in yellow, and the used spares as red circles, over a
dimmed picture.

Usage: picture.py START.def FINAL.def CHANGED_NETS.txt SPARES.txt DIE_HEIGHT_UM UM_PER_PIXEL OUT.mvg
"""
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def segments(path, names):
    """Wire segments of the named nets, as (layer, x1, y1, x2, y2) in DEF units."""
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    found = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.M | re.S):
        if match.group(1) not in names:
            continue
        wires = set()
        for path_text in re.split(r"\+ ROUTED|\bNEW\b", match.group(2))[1:]:
            words = path_text.split()
            if not words:
                continue
            layer = words[0]
            points = []
            for x, y in POINT.findall(path_text):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            for start, end in zip(points, points[1:]):
                wires.add((layer, start[0], start[1], end[0], end[1]))
        found[match.group(1)] = wires
    return found, units


def main():
    if len(sys.argv) != 8:
        print(__doc__)
        return 2
    start_def, final_def, changed, listing, height, scale, out = sys.argv[1:]
    height = float(height)
    scale = float(scale)
    names = {line.split()[0] for line in open(changed) if line.strip() and not line.startswith("#")}
    before, _ = segments(start_def, names)
    after, units = segments(final_def, names)
    lines = ["fill none", "stroke-width 3", "stroke yellow"]
    drawn = 0
    for name in sorted(after):
        for layer, x1, y1, x2, y2 in sorted(after[name] - before.get(name, set())):
            lines.append("line %.1f,%.1f %.1f,%.1f" % (x1 / units / scale, (height - y1 / units) / scale,
                                                      x2 / units / scale, (height - y2 / units) / scale))
            drawn += 1
    lines += ["stroke red", "stroke-width 3"]
    used = 0
    header = None
    for line in open(listing):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if header is None:
            header = fields
            continue
        row = dict(zip(header, fields))
        if row.get("use", "-") == "-":
            continue
        x = float(row["x"]) / scale
        y = (height - float(row["y"])) / scale
        lines.append("circle %.1f,%.1f %.1f,%.1f" % (x, y, x + 6, y))
        used += 1
    if not drawn or not used:
        print("picture: %d new wire segments and %d used spares" % (drawn, used))
        return 1
    open(out, "w").write("\n".join(lines) + "\n")
    print("picture: %d new wire segments and %d used spares drawn" % (drawn, used))
    return 0


if __name__ == "__main__":
    sys.exit(main())
