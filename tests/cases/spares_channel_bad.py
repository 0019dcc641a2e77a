#!/usr/bin/env python3
"""Bad input of the spare check: one channel cluster taken out of the layout and the listing."""
import re
import sys

REACH = 20.0
FLOP = re.compile(r"(SDF[HL]x|DFF[HL]|DFFASR|ASYNC_DFF)")

# Registers are placed here by their DEF origin, up to a cell's size off their centre, so only those
# this far past the reach are named as sure to fail
MARGIN = 2.0


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: spares_channel_bad.py FINAL.def SPARES.txt OUT_DIR [CLUSTER]")
    def_path, listing, out = sys.argv[1:4]
    lines = open(listing).readlines()
    rows = [line.rstrip("\n").split("\t") for line in lines if not line.startswith("#")][1:]
    text = open(def_path).read()

    # Cluster centres and start registers
    places = {}
    kinds = {}
    for row in rows:
        places.setdefault(row[3], []).append((float(row[5]), float(row[6])))
        kinds[row[3]] = row[4]
    centres = {cluster: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for cluster, points in places.items() if kinds[cluster] in ("full", "channel")}
    listed = set(row[0] for row in rows)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    registers = [(name.replace("\\", ""), int(x) / units, int(y) / units) for name, master, x, y in
                 re.findall(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M)
                 if FLOP.match(master) and name not in listed]

    # The channel cluster whose loss leaves the most registers out of reach
    def stranded(removed):
        others = [centre for cluster, centre in centres.items() if cluster != removed]
        return [name for name, x, y in registers
                if min(abs(x - cx) + abs(y - cy) for cx, cy in others) > REACH + MARGIN]

    channels = sorted(cluster for cluster, kind in kinds.items() if kind == "channel")
    if not channels:
        sys.exit("spares_channel_bad: no channel cluster in " + listing)
    cluster = sys.argv[4] if len(sys.argv) == 5 else max(channels, key=lambda c: (len(stranded(c)), c))
    far = stranded(cluster)
    if not far:
        sys.exit("spares_channel_bad: no register would be out of reach without %s" % cluster)

    # Its cells, their pins on other nets, and its two tie nets
    names = sorted(row[0] for row in rows if row[3] == cluster)
    text, nets = re.subn(r"^\s*- spare_%s_tie(hi|lo)_net [^;]*;\n" % cluster, "", text, flags=re.M)
    for name in names:
        text, removed = re.subn(r"^\s*- %s \S+ [^;]*;\n" % name, "", text, flags=re.M)
        if removed != 1:
            sys.exit("spares_channel_bad: found %s %d times in the components" % (name, removed))
        text = re.sub(r" \( %s \S+ \)" % name, "", text)
    for section, dropped in (("COMPONENTS", len(names)), ("NETS", nets)):
        count = int(re.search(r"^%s (\d+) ;" % section, text, re.M).group(1))
        text = re.sub(r"^%s \d+ ;" % section, "%s %d ;" % (section, count - dropped), text, count=1, flags=re.M)
    with open(out + "/final.def", "w") as handle:
        handle.write(text)
    with open(out + "/spares.txt", "w") as handle:
        handle.writelines(line for line in lines if line.split("\t")[0] not in names)

    # The new failures that the check must give, and the registers it must name
    with open(out + "/expected", "w") as handle:
        handle.write("^FAIL clusters planned channel cluster %s is missing from the layout$\n" % cluster)
        handle.write("^FAIL reach [0-9]+ start registers beyond\n")
    with open(out + "/far.txt", "w") as handle:
        handle.write("".join(name + "\n" for name in far))
    print("spares_channel_bad: %s removed, %d cells and %d nets; %d registers sure to be out of reach" % (
        cluster, len(names), nets, len(far)))


if __name__ == "__main__":
    main()
