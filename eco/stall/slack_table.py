#!/usr/bin/env python3
"""Slack of the stall flag fix's nets and pins, release 1.2 against release 1.3, from eco/stall/slack.tcl.

Usage: slack_table.py CHANGED_NETS.txt FOLDER OUT.txt
FOLDER holds before_func_slow.tsv, before_func_fast.tsv, after_func_slow.tsv, after_func_fast.tsv,
after_shift_slow.tsv and after_shift_fast.tsv.
"""
import os
import sys

RUNS = ["before_func_slow", "after_func_slow", "before_func_fast", "after_func_fast", "after_shift_slow",
        "after_shift_fast"]
HEADINGS = ["1.2 SS", "1.3 SS", "1.2 FF", "1.3 FF", "shift SS", "shift FF"]


def read(path):
    rows = {}
    for line in open(path):
        if line.startswith("#") or line.startswith("kind\t"):
            continue
        kind, name, slack = line.rstrip("\n").split("\t")
        rows[(kind, name.replace("\\", ""))] = slack
    if not rows:
        raise ValueError("no rows in " + path)
    return rows


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    kinds = dict(line.split() for line in open(sys.argv[1]) if line.strip() and not line.startswith("#"))
    try:
        tables = {run: read(os.path.join(sys.argv[2], run + ".tsv")) for run in RUNS}
    except (OSError, ValueError) as error:
        print("slack_table: cannot run: %s" % error)
        return 2
    keys = list(tables["after_func_slow"])
    lines = ["Worst slack in ps through each changed net (setup at SS, hold at FF) and at each pin, release 1.2",
             "against release 1.3 in the functional mode, and release 1.3 in scan shift. '-': no timed path;",
             "absent: not in that release's netlist. Written by eco/stall/slack_table.py.", ""]
    lines.append("%-8s %-48s %s" % ("kind", "name", " ".join("%9s" % heading for heading in HEADINGS)))
    for kind, name in keys:
        label = kinds.get(name, kind) if kind == "net" else "pin"
        values = [tables[run].get((kind, name), "?") for run in RUNS]
        if "?" in values:
            print("slack_table: cannot run: %s %s is missing from a run" % (kind, name))
            return 2
        lines.append("%-8s %-48s %s" % (label, name, " ".join("%9s" % value for value in values)))
    open(sys.argv[3], "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
