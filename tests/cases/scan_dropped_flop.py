#!/usr/bin/env python3
"""Bad input of the scan check: one flop bypassed in its chain, with the chain list rewritten to match.

Usage: scan_dropped_flop.py STITCHED.v scan_chains.txt CHAIN OUT_DESIGN OUT_CHAINS

The flop after the dropped one takes the dropped flop's scan input net, and the dropped flop's scan
input goes to a tie, so the trace and the list agree and only the count of flops tells.
"""
import re
import sys


def fail(message):
    sys.exit("%s: %s" % (sys.argv[0].rsplit("/", 1)[-1], message))


def read_rows(path):
    comments, rows = [], []
    for line in open(path):
        if line.startswith("#") or line.startswith("chain\t") or not line.strip():
            comments.append(line)
            continue
        chain, position, clock, flop, inversion = line.rstrip("\n").split("\t")
        rows.append([int(chain), int(position), clock, flop, int(inversion)])
    return comments, rows


def write_rows(path, comments, rows, generator):
    with open(path, "w") as handle:
        handle.write("# Bad input of the scan check, written by tests/cases/%s\n" % generator)
        handle.writelines(comments)
        for row in rows:
            handle.write("\t".join(str(field) for field in row) + "\n")


# Netlist statements: an instance name is escaped, with a space after it, or plain
def statement_span(text, instance):
    pattern = r"\n\s*\w+\s+(?:%s|%s(?=[\s(]))\s*\(" % (re.escape("\\" + instance + " "), re.escape(instance))
    matches = list(re.finditer(pattern, text))
    if len(matches) != 1:
        fail("found instance %s %d times" % (instance, len(matches)))
    return matches[0].start(), text.index(";", matches[0].end())


def pin_span(text, instance, pin):
    """Place and text of the net on an instance pin."""
    start, end = statement_span(text, instance)
    match = re.compile(r"\." + pin + r"\(\s*(\\\S+ |[^\s()]*)\s*\)").search(text, start, end)
    if not match:
        fail("no pin %s on %s" % (pin, instance))
    return match.span(1), match.group(1)


def rewire(text, moves):
    """Each move puts a pin on a net, taking the nets as they were before any move."""
    spans = [(pin_span(text, instance, pin)[0], net) for instance, pin, net in moves]
    for (start, end), net in sorted(spans, reverse=True):
        text = text[:start] + net + text[end:]
    return text


def tie_net(text):
    match = re.search(r"\n\s*TIE(?:LO|HI)x\w+\s+(\\\S+ |\S+)\s*\(\s*\.[HL]\(\s*(\\\S+ |[^\s()]+)\s*\)", text)
    if not match:
        fail("no tie cell in the netlist")
    return match.group(2)


def main():
    design, chain_list, chain, out_design, out_chains = sys.argv[1:6]
    if not design.endswith(".v"):
        fail("%s is not a netlist" % design)
    comments, rows = read_rows(chain_list)
    chain_rows = [row for row in rows if row[0] == int(chain)]
    if len(chain_rows) < 3:
        fail("chain %s is too short in %s" % (chain, chain_list))
    cut = len(chain_rows) // 2
    dropped, after = chain_rows[cut], chain_rows[cut + 1]

    text = open(design).read()
    scan_input = pin_span(text, dropped[3], "SI")[1]
    text = rewire(text, [(after[3], "SI", scan_input), (dropped[3], "SI", tie_net(text))])
    with open(out_design, "w") as handle:
        handle.write(text)

    # The flops after the gap now see the dropped flop's scan input.
    shift = dropped[4] ^ after[4]
    for row in chain_rows[cut + 1:]:
        row[4] ^= shift
    rows.remove(dropped)
    for position, row in enumerate(row for row in rows if row[0] == int(chain)):
        row[1] = position
    write_rows(out_chains, comments, rows, "scan_dropped_flop.py")
    print("scan_dropped_flop: chain %s position %d bypassed: %s" % (chain, cut, dropped[3]))


if __name__ == "__main__":
    main()
