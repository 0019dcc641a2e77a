#!/usr/bin/env python3
"""Write the [frozen] exceptions of the frame statistics ECO: the start cells that its sweep
removed, and the new flops that join the clock tree.

Usage: except.py PLAN.tcl REMOVED_CELLS.txt OUT.toml
"""
import re
import sys


def main():
    plan, removed_list, out = sys.argv[1:4]
    text = open(plan).read()
    block = re.search(r"set eco_new_registers \{(.*?)\n\}", text, flags=re.S)
    if not block:
        sys.exit("except: no new registers in " + plan)
    flops = [line.split()[0].strip("{}") for line in block.group(1).strip().splitlines()]
    removed = [line.strip() for line in open(removed_list) if line.strip() and not line.startswith("#")]
    if not flops or not removed:
        sys.exit("except: %d new flops and %d removed cells; both lists must hold names" % (len(flops), len(removed)))
    removed = [name.replace("\\", "") for name in removed]

    lines = [
        "# generated-by: eco/frame_stats/except.py from the ECO stage's plan and sweep (make frame-stats-except)",
        "# The [frozen] exceptions of release 1.1: the %d new flops join the clock tree, and the sweep" % len(flops),
        "# removed %d start gates whose outputs no longer reached anything." % len(removed),
        "[frozen]",
        "except = [",
    ]
    for name in flops + removed:
        lines.append('    "%s",' % name)
    lines.append("]")
    open(out, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
