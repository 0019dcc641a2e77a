#!/usr/bin/env python3
"""Bad input of the reset check: one flop of a netlist loads its own QN, so no reset reaches it.

Usage: reset_cut_netlist.py NETLIST.v FLOP OUT.v
"""
import re
import sys


def main():
    netlist, flop, out = sys.argv[1:4]
    text = open(netlist).read()

    # Netlist instances are escaped names, such as \u_ingress.ready_q$_DFF_P_
    header = re.compile(r"\\" + re.escape(flop) + r"\S*\s*\((.*?)\);", re.S)
    match = header.search(text)
    if not match:
        sys.exit("reset_cut_netlist: no flop %s in %s" % (flop, netlist))
    body = match.group(1)
    output = re.search(r"\.QN\((\S+?)\)", body)
    data = re.search(r"\.D\((\S+?)\)", body)
    if not output or not data:
        sys.exit("reset_cut_netlist: %s has no QN and D pins" % flop)
    cut = body.replace(data.group(0), ".D(%s)" % output.group(1))
    text = text[:match.start(1)] + cut + text[match.end(1):]

    with open(out, "w") as handle:
        handle.write(text)
    print("reset_cut_netlist: %s now loads %s in place of %s" % (flop, output.group(1), data.group(1)))


if __name__ == "__main__":
    main()
