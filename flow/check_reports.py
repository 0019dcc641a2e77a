#!/usr/bin/env python3
"""Hold the routed flow's reports to what CI allows: no unconstrained endpoint, no constraint that
matches nothing, no illegal macro, no supply pin off its net, no unrouted net, and no router
violation or negative slack that the pending list leaves out.

Usage: check_reports.py [--name NAME] PENDING STAGE_DIR LOG..
NAME is the sign-off configuration whose pending rows apply (default tce).
STAGE_DIR holds summary.txt and check_setup.rpt of the last routed stage; the logs are those of
every layout stage. Exit 0 when all holds, 1 when something fails, 2 when an input can't be read.
"""
import fnmatch
import math
import re
import sys

DESIGN = "tce"
SUMMARY_KEYS = ("setup_wns_ps", "hold_wns_ps", "unconstrained_endpoints", "unrouted_nets", "floating_supply_pins",
                "illegal_macros", "router_violations", "antenna_violations")
# The first stages that sample the reset ports (the two reset synchronizers, and in the grades the
# APB side's view of the core reset) are bounded by set_max_delay alone, which the timer's setup
# check counts as unconstrained. Sign-off judges these bounds itself.
BOUNDED_ALONE = re.compile(r"(u_(core|apb)_reset|u_core_running_sync)\.first_stage\S*/D$")
NOTHING_MATCHED = re.compile(r"WARNING.*(not found|does nothing)")


def fail_to_read(message):
    print("check_reports: cannot run: " + message)
    sys.exit(2)


def read_summary(path):
    summary = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 2:
            fail_to_read("unread line in %s: %s" % (path, line.strip()))
        summary[words[0]] = float(words[1])
    missing = [key for key in SUMMARY_KEYS if key not in summary]
    if missing:
        fail_to_read("%s lacks %s" % (path, ", ".join(missing)))
    return summary


def read_unconstrained(path):
    pins = []
    listing = False
    for line in open(path):
        if line.startswith("Warning:"):
            listing = "unconstrained endpoint" in line
        elif listing and line.startswith("  "):
            pins.append(line.strip())
    return pins


def read_pending(path):
    keys = []
    for line in open(path):
        if line.strip() and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(prefix, keys):
    """A pending row covers the check or one of its items."""
    return any(key == prefix or key.startswith(prefix + ":") or fnmatch.fnmatchcase(prefix, key) for key in keys)


def main():
    if len(sys.argv) < 4:
        fail_to_read("usage: check_reports.py [--name NAME] PENDING STAGE_DIR LOG..")
    arguments = sys.argv[1:]
    if arguments[:1] == ["--name"]:
        if len(arguments) < 2:
            fail_to_read("--name without a name")
        global DESIGN
        DESIGN = arguments[1]
        arguments = arguments[2:]
    if len(arguments) < 3:
        fail_to_read("usage: check_reports.py [--name NAME] PENDING STAGE_DIR LOG..")
    pending, stage_dir, logs = arguments[0], arguments[1], arguments[2:]
    keys = read_pending(pending)
    summary = read_summary(stage_dir + "/summary.txt")
    unconstrained = [pin for pin in read_unconstrained(stage_dir + "/check_setup.rpt") if not BOUNDED_ALONE.search(pin)]
    if len(read_unconstrained(stage_dir + "/check_setup.rpt")) != summary["unconstrained_endpoints"]:
        fail_to_read("check_setup.rpt and summary.txt disagree on unconstrained endpoints")
    unmatched = []
    for path in logs:
        unmatched += ["%s: %s" % (path, line.strip()) for line in open(path) if NOTHING_MATCHED.search(line)]
    results = []

    def check(name, passed, figure):
        results.append(passed)
        print("%-4s %-24s %s" % ("PASS" if passed else "FAIL", name, figure))

    check("constrained", not unconstrained, "%d endpoints unconstrained" % len(unconstrained)
          + (", such as " + unconstrained[0] if unconstrained else ""))
    check("constraints match", not unmatched, "%d constraints match nothing" % len(unmatched)
          + (", such as " + unmatched[0] if unmatched else ""))
    check("macros", summary["illegal_macros"] == 0, "%d outside the core or overlapping" % summary["illegal_macros"])
    check("supplies", summary["floating_supply_pins"] == 0, "%d supply pins on no net" % summary["floating_supply_pins"])
    check("routed", summary["unrouted_nets"] == 0, "%d nets without wire" % summary["unrouted_nets"])
    violations = summary["router_violations"] + summary["antenna_violations"]
    known = listed(DESIGN + ":routing", keys) or listed(DESIGN + ":antenna", keys)
    check("router violations", violations == 0 or known,
          "%d left%s" % (violations, ", listed as pending" if violations and known else ""))
    for kind, key in (("setup", "setup_wns_ps"), ("hold", "hold_wns_ps")):
        slack = summary[key]
        known = any(row in (DESIGN + ":slack", DESIGN + ":*") or row.startswith("%s:slack:%s" % (DESIGN, kind))
                    for row in keys)
        # The summary rounds to 0.1 ps, so -0.0 is a miss of under 0.05 ps, and a miss all the same.
        missed = math.copysign(1.0, slack) < 0
        check(kind + " slack", not missed or known, "%.1f ps%s" % (slack, ", listed as pending" if missed and known else ""))
    print("check_reports: %d of %d checks pass" % (sum(results), len(results)))
    return 0 if all(results) else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        fail_to_read("%s: %s" % (type(error).__name__, error))
