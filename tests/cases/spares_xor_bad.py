#!/usr/bin/env python3
"""Bad input of the spare check: one full cluster without its XOR2, in the layout and the listing."""
import re
import sys


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: spares_xor_bad.py FINAL.def SPARES.txt OUT_DIR [CLUSTER]")
    def_path, listing, out = sys.argv[1:4]
    lines = open(listing).readlines()
    rows = [line.split("\t") for line in lines if not line.startswith("#")][1:]
    clusters = [row[3] for row in rows if row[2] == "xor2" and row[4] == "full"]
    if not clusters:
        sys.exit("spares_xor_bad: no full cluster with an XOR2 in " + listing)
    cluster = sys.argv[4] if len(sys.argv) == 5 else clusters[0]
    name = "spare_%s_xor21" % cluster
    kept = [line for line in lines if line.split("\t")[0] != name]
    if len(kept) != len(lines) - 1:
        sys.exit("spares_xor_bad: %s is not listed" % name)
    text = open(def_path).read()

    # Component and its pins
    text, removed = re.subn(r"^\s*- %s \S+ [^;]*;\n" % name, "", text, flags=re.M)
    if removed != 1:
        sys.exit("spares_xor_bad: found %s %d times in the components" % (name, removed))
    count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
    text = re.sub(r"^COMPONENTS \d+ ;", "COMPONENTS %d ;" % (count - 1), text, count=1, flags=re.M)
    text, pins = re.subn(r" \( %s \S+ \)" % name, "", text)
    with open(out + "/final.def", "w") as handle:
        handle.write(text)
    with open(out + "/spares.txt", "w") as handle:
        handle.writelines(kept)

    # The new failure that the check must give, and no other
    with open(out + "/expected", "w") as handle:
        handle.write("^FAIL mix %s \\(full\\): xor2 XOR2x1_ASAP7_75t_L 0 of 1$\n" % cluster)
    print("spares_xor_bad: %s removed with its %d pins" % (name, pins))


if __name__ == "__main__":
    main()
