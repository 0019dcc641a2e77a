#!/usr/bin/env python3
"""Bad input of the spare check: an unused spare NAND2, inputs still on its ties, drives a start gate."""
import re
import shutil
import sys

START_GATE = re.compile(r"(NAND2|NOR2|AND2|OR2|INV)x")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spares_load_bad.py FINAL.def SPARES.txt OUT_DIR")
    def_path, listing, out = sys.argv[1:]
    rows = [line.rstrip("\n").split("\t") for line in open(listing) if not line.startswith("#")][1:]
    spare = next((row for row in rows if row[2] == "nand2" and row[4] == "full"), None)
    if spare is None:
        sys.exit("spares_load_bad: no full cluster NAND2 in " + listing)
    name, x, y = spare[0], float(spare[5]), float(spare[6])
    text = open(def_path).read()

    # Nearest start gate with an input A
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    gates = re.findall(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M)
    gates = [(abs(int(gx) / units - x) + abs(int(gy) / units - y), gate)
             for gate, master, gx, gy in gates if START_GATE.match(master) and not gate.startswith("spare_")]
    _, gate = min(gates)
    connection = "( %s A )" % gate

    # The gate's A leaves its net for a new net on the spare's output
    head, rest = text.split("\nNETS ", 1)
    body, tail = rest.split("\nEND NETS", 1)
    if body.count(" " + connection) != 1:
        sys.exit("spares_load_bad: found %s %d times" % (connection, body.count(" " + connection)))
    if "( %s Y )" % name in body:
        sys.exit("spares_load_bad: %s Y is already on a net" % name)
    body = body.replace(" " + connection, "", 1)
    count, body = body.split(" ;", 1)
    body = "%d ;\n    - spare_load_bad ( %s Y ) %s + USE SIGNAL ;%s" % (int(count) + 1, name, connection, body)
    with open(out + "/final.def", "w") as handle:
        handle.write(head + "\nNETS " + body + "\nEND NETS" + tail)
    shutil.copyfile(listing, out + "/spares.txt")

    # The new failure that the check must give, and no other
    with open(out + "/expected", "w") as handle:
        handle.write("^FAIL load %s drives %s A " % (re.escape(name), re.escape(gate.replace("\\", ""))) + "\n")
    print("spares_load_bad: %s Y drives %s A" % (name, gate.replace("\\", "")))


if __name__ == "__main__":
    main()
