#!/usr/bin/env python3
"""[frozen] exceptions of release 1.2 from the spare stage's plan and its list of routed nets.

Usage: except.py PLAN.tcl CHANGED_NETS.txt OUT.toml
"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    plan = open(sys.argv[1]).read()
    block = re.search(r"set spare_cells \{(.*?)\n\}", plan, re.S)
    if not block:
        print("except: no spare_cells in " + sys.argv[1])
        return 2
    cells = [line.split()[0].lstrip("{") for line in block.group(1).strip().splitlines()]
    nets = [line.strip() for line in open(sys.argv[2]) if line.strip()]
    if not cells or not nets:
        print("except: no spare cells or no routed nets")
        return 2
    with open(sys.argv[3], "w") as handle:
        handle.write("# generated-by: eco/spares/except.py from the spare stage's plan and routed nets (make spares-except)\n")
        handle.write("# The [frozen] exceptions of release 1.2: %d spare cells, and the %d nets that the stage routed,\n"
                     "# which are the spares' tie nets and the clock leaves and scan enables that the spare flops join.\n"
                     % (len(cells), len(nets)))
        handle.write("[frozen]\nexcept = [\n")
        for name in sorted(cells) + sorted(nets):
            handle.write('    "%s",\n' % name.replace("\\", "\\\\"))
        handle.write("]\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
