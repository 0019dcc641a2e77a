#!/usr/bin/env python3
"""Bad input of the scan check: the flop halfway along one chain moves into a chain of the other clock.

Usage: scan_cross_domain.py STITCHED.v|STITCHED.def scan_chains.txt FROM TO OUT_DESIGN OUT_CHAINS

The flop is cut out of chain FROM, whose neighbours are joined, and spliced into chain TO after the
flop halfway along it. The chain list is rewritten to match, with the moved flop under the clock of
chain TO, so that the list and the scan wiring agree and only the flop's clock pin tells.
"""
import re
import sys


def read_rows(path):
    comments, rows = [], []
    for line in open(path):
        if line.startswith("#") or line.startswith("chain\t") or not line.strip():
            comments.append(line)
            continue
        chain, position, clock, flop, inversion = line.rstrip("\n").split("\t")
        rows.append([int(chain), int(position), clock, flop, int(inversion)])
    return comments, rows


# Netlist: the net of an instance pin is the text inside .PIN( ) of the instance's statement
def verilog_pin(text, instance, pin):
    pattern = r"\\" + re.escape(instance) + r"\s*\([^;]*?\." + pin + r"\(\s*(\\\S+ |[^\s()]+)\s*\)"
    matches = list(re.finditer(pattern, text))
    if len(matches) != 1:
        sys.exit("scan_cross_domain: found %s %s %d times" % (instance, pin, len(matches)))
    return matches[0].span(1), matches[0].group(1)


def rewire_verilog(text, moves):
    spans = [(verilog_pin(text, instance, pin)[0], verilog_pin(text, *source)[1]) for instance, pin, source in moves]
    for (start, end), net in sorted(spans, reverse=True):
        text = text[:start] + net + text[end:]
    return text


# DEF: a pin is a connection ( INSTANCE PIN ) in the statement of its net, with brackets escaped
def def_connection(instance, pin):
    return "( %s %s )" % (instance.replace("[", "\\[").replace("]", "\\]"), pin)


def rewire_def(text, moves):
    head, rest = text.split("\nNETS ", 1)
    body, tail = rest.split("\nEND NETS", 1)
    statements = body.split(";")

    def net_of(instance, pin):
        connection = def_connection(instance, pin)
        found = [i for i, statement in enumerate(statements) if connection in statement]
        if len(found) != 1:
            sys.exit("scan_cross_domain: found %s %d times" % (connection, len(found)))
        return found[0]

    targets = [(instance, pin, net_of(instance, pin), net_of(*source)) for instance, pin, source in moves]
    for instance, pin, old, new in targets:
        connection = def_connection(instance, pin)
        statements[old] = statements[old].replace(" " + connection, "", 1)
        name = re.match(r"\s*-\s+\S+", statements[new])
        statements[new] = statements[new][:name.end()] + " " + connection + statements[new][name.end():]
    return head + "\nNETS " + ";".join(statements) + "\nEND NETS" + tail


def main():
    design, chain_list, source, target, out_design, out_chains = sys.argv[1:7]
    comments, rows = read_rows(chain_list)
    source_rows = [row for row in rows if row[0] == int(source)]
    target_rows = [row for row in rows if row[0] == int(target)]
    if len(source_rows) < 3 or len(target_rows) < 2:
        sys.exit("scan_cross_domain: chains %s and %s are too short in %s" % (source, target, chain_list))
    if source_rows[0][2] == target_rows[0][2]:
        sys.exit("scan_cross_domain: chains %s and %s are both on %s" % (source, target, source_rows[0][2]))

    # Moved flop and its neighbours: before the move the scan path runs
    # moved -> after_moved in the source chain and anchor -> after_anchor in the target chain.
    cut = len(source_rows) // 2
    moved, after_moved = source_rows[cut], source_rows[cut + 1]
    splice = len(target_rows) // 2
    anchor, after_anchor = target_rows[splice], target_rows[splice + 1]

    # Pin moves, each taking the net that another pin holds before any move
    moves = [
        (after_moved[3], "SI", (moved[3], "SI")),
        (moved[3], "SI", (after_anchor[3], "SI")),
        (after_anchor[3], "SI", (moved[3], "QN")),
    ]
    text = open(design).read()
    text = rewire_def(text, moves) if design.endswith(".def") else rewire_verilog(text, moves)
    with open(out_design, "w") as handle:
        handle.write(text)

    # Chain list. The flops after the cut now see the moved flop's scan input, and the flops from
    # after_anchor on pass one more QN.
    inserted = [int(target), 0, anchor[2], moved[3], after_anchor[4]]
    shift = moved[4] ^ after_moved[4]
    for row in source_rows[cut + 1:]:
        row[4] ^= shift
    for row in target_rows[splice + 1:]:
        row[4] ^= 1
    source_rows.remove(moved)
    target_rows.insert(splice + 1, inserted)
    for chain_rows in (source_rows, target_rows):
        for position, row in enumerate(chain_rows):
            row[1] = position
    rows = [row for row in rows if row[0] not in (int(source), int(target))] + source_rows + target_rows
    rows.sort(key=lambda row: (row[0], row[1]))
    with open(out_chains, "w") as handle:
        handle.write("# Bad input of the scan check, written by tests/cases/scan_cross_domain.py\n")
        handle.writelines(comments)
        for row in rows:
            handle.write("\t".join(str(field) for field in row) + "\n")
    print("scan_cross_domain: %s (%s) moved from chain %s position %d to chain %s position %d, after %s (%s)" % (
        moved[3], moved[2], source, cut, target, splice + 1, anchor[3], anchor[2]))


if __name__ == "__main__":
    main()
