#!/usr/bin/env python3
"""Drawing of the spare clusters over a picture of the die, as ImageMagick draw commands.

Usage: picture.py CLUSTERS.tsv DIE_HEIGHT_UM UM_PER_PIXEL OUT.mvg
Full clusters are white circles, channel clusters yellow and SLVT clusters magenta.
"""
import sys

COLOURS = {"full": "white", "channel": "yellow", "slvt": "magenta"}
RADIUS = {"full": 9, "channel": 9, "slvt": 5}


def main():
    if len(sys.argv) != 5:
        print(__doc__)
        return 2
    height = float(sys.argv[2])
    scale = float(sys.argv[3])
    lines = ["fill none", "stroke-width 3"]
    count = 0
    header = None
    for line in open(sys.argv[1]):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if header is None:
            header = fields
            continue
        row = dict(zip(header, fields))
        x = float(row["x"]) / scale
        y = (height - float(row["y"])) / scale
        lines.append("stroke %s circle %.1f,%.1f %.1f,%.1f" % (COLOURS[row["kind"]], x, y, x + RADIUS[row["kind"]], y))
        count += 1
    if not count:
        print("picture: no clusters in " + sys.argv[1])
        return 1
    open(sys.argv[4], "w").write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
