#!/usr/bin/env python3
"""Generated parts of release 1.3's sign-off configuration, from the stall stage's plan: the [frozen]
exceptions with the snapshot's crossing, and the modes and crossings of release 1.2 with release
1.3's constraints.

Usage: except.py --plan PLAN.tcl --common tce.common.toml --out-except OUT.toml --out-common OUT.toml
"""
import argparse
import re
import sys

MODE_SDC = {"constraints/tce_func.sdc": "constraints/tce_stall_func.sdc",
            "constraints/tce_shift.sdc": "constraints/tce_stall_shift.sdc"}


def tcl_list(plan, name):
    match = re.search(r"^set %s \{\n(.*?)\n\}$" % name, plan, re.M | re.S) \
        or re.search(r"^set %s \{([^\n]*)\}$" % name, plan, re.M)
    if not match:
        raise ValueError("no %s in the plan" % name)
    return match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--common", required=True)
    parser.add_argument("--out-except", required=True)
    parser.add_argument("--out-common", required=True)
    args = parser.parse_args()
    plan = open(args.plan).read()
    try:
        cells = re.findall(r"^\s*\{(\S+) (\S+) (\S+)\}$", tcl_list(plan, "stall_cells"), re.M)
        nets = set()
        for name in ("stall_new_nets", "stall_tapped_nets", "stall_whole_nets"):
            nets.update(tcl_list(plan, name).split())
    except ValueError as error:
        print("except: %s" % error)
        return 2
    # Start cells with a pin that the fix moves: the read-data register and the flops after new links
    spares = {name for name, _, _ in cells}
    starts = set()
    for instance in re.findall(r"^\s*\{\{(\S+)\} \S+ \S+\}$", tcl_list(plan, "stall_connections"), re.M):
        if instance not in spares:
            starts.add(instance)
    snapshot = [name for name, master, use in cells if use == "snapshot"]
    if not cells or not nets or len(snapshot) != 1:
        print("except: the plan lists %d cells, %d nets and %d snapshot flops" % (len(cells), len(nets), len(snapshot)))
        return 2
    with open(args.out_except, "w") as handle:
        handle.write("# generated-by: eco/stall/except.py from the stall stage's plan (make stall-except)\n")
        handle.write("# The [frozen] exceptions of release 1.3: the %d spares that the fix uses, the %d start cells with\n"
                     "# a pin on a new net and the %d nets it changes (new, tapped and rerouted whole), and the\n"
                     "# crossing of the stall flag's snapshot.\n" % (len(cells), len(starts), len(nets)))
        handle.write("[frozen]\nexcept = [\n")
        for name in sorted(spares) + sorted(starts) + sorted(nets):
            handle.write('    "%s",\n' % name.replace("\\", "\\\\"))
        handle.write("]\n\n")
        handle.write("# The plan's count of changed nets is the most that the stage may reroute.\n")
        handle.write('[[goal]]\nfigure = "nets_rerouted"\nmax = %d\n\n' % len(nets))
        handle.write('[[crossing]]\nscheme = "qualified"\nfrom = ["%s"]\n' % snapshot[0])
        handle.write('reason = "stall flag snapshot, the spare flop that holds bit 21 of FRAME_SEARCHED; loaded as the '
                     'acknowledge rises and held until the next request, like status_data; the APB side takes it on the '
                     'synchronized acknowledge"\n')
    common = open(args.common).read()
    for old, new in MODE_SDC.items():
        if common.count('"%s"' % old) != 1:
            print("except: %s does not name %s once" % (args.common, old))
            return 2
        common = common.replace('"%s"' % old, '"%s"' % new)
    with open(args.out_common, "w") as handle:
        handle.write("# generated-by: eco/stall/except.py from signoff/tce.common.toml (make stall-except), with the modes\n"
                     "# on release 1.3's constraints\n")
        handle.write(common)
    return 0


if __name__ == "__main__":
    sys.exit(main())
