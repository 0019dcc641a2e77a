#!/usr/bin/env python3
"""Bad input of the scan check: the flop halfway along one chain loses its scan input.

Usage: scan_cut_chain.py STITCHED.v|STITCHED.def scan_chains.txt CHAIN OUT
"""
import re
import sys


def main():
    design, chain_list, chain, out = sys.argv[1:5]
    flops = [line.split("\t")[3] for line in open(chain_list)
             if not line.startswith("#") and line.split("\t")[0] == chain]
    if not flops:
        sys.exit("scan_cut_chain: no chain %s in %s" % (chain, chain_list))
    flop = flops[len(flops) // 2]
    text = open(design).read()

    # A netlist names the flop escaped, with a space after it. A DEF escapes its brackets instead.
    if design.endswith(".def"):
        name = re.escape(flop.replace("[", "\\[").replace("]", "\\]"))
        pattern = r"\( " + name + r" SI \)"
        replacement = ""
    else:
        pattern = r"(\\" + re.escape(flop) + r"\s*\([^;]*?\.SI\()[^)]*\)"
        replacement = r"\1)"
    text, count = re.subn(pattern, replacement, text)
    if count != 1:
        sys.exit("scan_cut_chain: found the scan input of %s %d times" % (flop, count))

    with open(out, "w") as handle:
        handle.write(text)
    print("scan_cut_chain: chain %s cut at position %d, %s" % (chain, len(flops) // 2, flop))


if __name__ == "__main__":
    main()
