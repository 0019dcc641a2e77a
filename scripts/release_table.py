#!/usr/bin/env python3
"""Before-and-after table of two releases from their sign-off reports and final netlists.

Usage: release_table.py --before NAME REPORT.json NETLIST.v --after NAME REPORT.json NETLIST.v
Prints a reStructuredText table. Exit 2 when a report lacks a figure or a netlist can't be read.
"""
import argparse
import json
import re
import sys

# Figure, label, scale, unit, digits
ROWS = [
    ("cells_added", "Cells added by the stage", 1, "", 0),
    ("nets_rerouted", "Nets routed by the stage", 1, "", 0),
    ("placed_cells", "Placed cells", 1, "", 0),
    ("utilisation_pct", "Utilization", 1, "%", 1),
    ("setup_slack_func_SS_ns", "Setup slack, functional, SS", 1000, "ps", 1),
    ("setup_slack_func_TT_ns", "Setup slack, functional, TT", 1000, "ps", 1),
    ("setup_slack_func_FF_ns", "Setup slack, functional, FF", 1000, "ps", 1),
    ("hold_slack_func_SS_ns", "Hold slack, functional, SS", 1000, "ps", 1),
    ("hold_slack_func_TT_ns", "Hold slack, functional, TT", 1000, "ps", 1),
    ("hold_slack_func_FF_ns", "Hold slack, functional, FF", 1000, "ps", 1),
    ("setup_slack_shift_SS_ns", "Setup slack, shift, SS", 1000, "ps", 1),
    ("setup_slack_shift_TT_ns", "Setup slack, shift, TT", 1000, "ps", 1),
    ("setup_slack_shift_FF_ns", "Setup slack, shift, FF", 1000, "ps", 1),
    ("hold_slack_shift_SS_ns", "Hold slack, shift, SS", 1000, "ps", 1),
    ("hold_slack_shift_TT_ns", "Hold slack, shift, TT", 1000, "ps", 1),
    ("hold_slack_shift_FF_ns", "Hold slack, shift, FF", 1000, "ps", 1),
    ("clock_arrival_clk_func_SS_ns", "clk insertion, SS", 1000, "ps", 1),
    ("clock_arrival_clk_func_FF_ns", "clk insertion, FF", 1000, "ps", 1),
    ("clock_skew_ns", "Clock skew", 1000, "ps", 1),
    ("port_skew_ns", "Port register skew", 1000, "ps", 1),
    ("power_mw", "Power, TT", 1, "mW", 2),
    ("leakage_power_mw", "Leakage, TT", 1, "mW", 3),
    ("clock_power_mw", "Clock power, TT", 1, "mW", 2),
    ("ir_drop_pct", "IR drop", 1, "%", 2),
    ("wire_length_um", "Wire length", 1, "um", 0),
]


def cannot_run(message):
    print("release_table: cannot run: " + message)
    sys.exit(2)


def slvt_share(path):
    """Share of SLVT cells among the netlist's standard cells, in percent."""
    cells = re.findall(r"^\s*(\w+_ASAP7_75t_(L|SL|R))\s", open(path).read(), re.M)
    if not cells:
        cannot_run("no kit cells in " + path)
    return 100.0 * sum(1 for _, flavour in cells if flavour == "SL") / len(cells)


def load(name, report, netlist):
    try:
        figures = json.load(open(report))["figures"]
    except (OSError, ValueError, KeyError) as error:
        cannot_run("%s: %s" % (report, error))
    figures = dict(figures)
    figures["slvt_share"] = slvt_share(netlist)
    return name, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", nargs=3, required=True, metavar=("NAME", "REPORT", "NETLIST"))
    parser.add_argument("--after", nargs=3, required=True, metavar=("NAME", "REPORT", "NETLIST"))
    args = parser.parse_args()
    before_name, before = load(*args.before)
    after_name, after = load(*args.after)
    rows = ROWS + [("slvt_share", "SLVT share of cells", 1, "%", 2)]
    lines = []
    for key, label, scale, unit, digits in rows:
        if key not in after:
            cannot_run("the %s report has no %s" % (after_name, key))
        # The stage's own figures describe the change, so the earlier release has none of its own here.
        old = None if key in ("cells_added", "nets_rerouted") else before.get(key)
        new = after[key] * scale
        text_old = "-" if old is None else "%.*f" % (digits, old * scale)
        change = "" if old is None else "%+.*f" % (digits, new - old * scale)
        lines.append((label + (" (%s)" % unit if unit else ""), text_old, "%.*f" % (digits, new), change))
    widths = [max(len(row[i]) for row in lines + [("Figure", before_name, after_name, "Change")]) for i in range(4)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(("Figure", before_name, after_name, "Change"), widths)).rstrip())
    print(rule)
    for row in lines:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
