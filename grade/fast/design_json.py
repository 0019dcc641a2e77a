#!/usr/bin/env python3
"""Turn a patched copy's design description into the speed grade's.

Usage: design_json.py IN.json OUT.json PERIOD_NS SDC...

The core clock gets the grade's period, every bench run gets it as +period_ns, and the flow's
constraints are the grade's.
"""
import json
import sys


def main():
    source, out, period = sys.argv[1:4]
    sdc = sys.argv[4:]
    design = json.load(open(source))
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit("design_json.py: no single clk entry in " + source)
    clocks[0]["period_ns"] = float(period)
    clocks[0]["target_ns"] = float(period)
    runs = design["bench"]["plusargs"]
    if not runs or any("+period_ns=" in run for run in runs):
        sys.exit("design_json.py: bench runs missing or already carrying a period in " + source)
    design["bench"]["plusargs"] = [run + " +period_ns=" + period for run in runs]
    design["flow"]["sdc"] = sdc
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
