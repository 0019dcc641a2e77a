#!/usr/bin/env python3
"""List the worst setup paths of the routed macro by unit, as a parent's timer sees them.

Usage: worst_paths.py --sdc tce_func_ss.sdc --libs "LIB .." --netlist tce.v --spef tce.spef
                      [--count 10] [--against OTHER/worst_paths.tsv] --out DIR

The session reads the hand-off views alone: the kit's cells of the corner, the routed netlist, its
SPEF and the hand-off SDC of the mode and corner, which holds the clocks, budgets, derates and
exceptions as numbers. It writes DIR/worst_paths.tsv (one row a path, worst first, at most one path
an endpoint) and DIR/worst_paths.rpt (the timer's full report of the same paths).

With --against, each path is set beside the other list's path to the same endpoint (an ECO
against its release), and the change of the worst slack is printed.

A unit is the instance path of a register without the register's own name, such as
u_search.u_cand; a port is its own unit. Exit 0 when every listed path meets setup, 1 when one
misses it, 2 when the list can't be made (no session, a line not understood, fewer paths than
asked for).
"""
import argparse
import os
import subprocess
import sys

THREADS = 4
SESSION_SECONDS = 1800

SESSION_TCL = """\
foreach lib {%(libs)s} { read_liberty $lib }
read_verilog %(netlist)s
link_design tce
read_spef %(spef)s
read_sdc %(sdc)s
set ends [find_timing_paths -path_delay max -group_path_count %(count)d -endpoint_path_count 1 -sort_by_slack]
foreach end $ends {
    # From the path's start, past the clock network to the launching register's clock pin
    set pins [lreverse [[$end path] pins]]
    set start [lindex $pins 0]
    set data $pins
    for {set i 0} {$i < [llength $pins]} {incr i} {
        if {[get_property [lindex $pins $i] is_register_clock]} {
            set start [lindex $pins $i]
            set data [lrange $pins $i end]
            break
        }
    }
    set cells 0
    foreach pin [lrange $data 1 end] { if {[get_property $pin direction] eq "output"} { incr cells } }
    puts "WORST path [$end slack] [get_full_name $start] [get_full_name [$end pin]] [get_name [$end target_clk]]\
 [$end data_arrival_time] [$end clk_skew] $cells"
}
report_checks -path_delay max -group_path_count %(count)d -endpoint_path_count 1 -sort_by_slack \\
    -fields {fanout cap slew} -digits 1 > %(report)s
puts "WORST done"
"""


def cannot_run(message):
    print("worst_paths: cannot run: " + message)
    sys.exit(2)


def unit_of(pin):
    """The unit of a path point: a register's instance path less its name, or the port."""
    if "/" not in pin:
        return "port " + pin
    instance = pin.rsplit("/", 1)[0]
    return instance.rsplit(".", 1)[0] if "." in instance else "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--libs", required=True, help="Liberty files of the corner, space separated")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--against", help="worst_paths.tsv of another build, to print the change")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    libs = args.libs.split()
    for path in [args.sdc, args.netlist, args.spef] + libs:
        if not os.path.isfile(path):
            cannot_run("no file " + path)
    if not libs:
        cannot_run("no Liberty file given")
    os.makedirs(args.out, exist_ok=True)
    script = os.path.join(args.out, "session.tcl")
    log = os.path.join(args.out, "session.log")
    report = os.path.join(args.out, "worst_paths.rpt")
    with open(script, "w") as handle:
        handle.write(SESSION_TCL % {"libs": " ".join(libs), "netlist": args.netlist, "spef": args.spef,
                                    "sdc": args.sdc, "count": args.count, "report": report})
    try:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", script],
                                stdout=open(log, "w"), stderr=subprocess.STDOUT, timeout=SESSION_SECONDS).returncode
    except FileNotFoundError:
        cannot_run("no timer (sta) on the PATH")
    except subprocess.TimeoutExpired:
        cannot_run("the timer session took more than %d s (%s)" % (SESSION_SECONDS, log))

    paths, done = [], False
    for line in open(log):
        if line.startswith("Error"):
            cannot_run("the timer stopped: %s(%s)" % (line, log))
        if not line.startswith("WORST "):
            continue
        fields = line.split()
        if fields[1] == "done" and len(fields) == 2:
            done = True
        elif fields[1] == "path" and len(fields) == 9:
            try:
                slack, arrival, skew = (float(fields[i]) * 1e12 for i in (2, 6, 7))
                cells = int(fields[8])
            except ValueError:
                cannot_run("line not understood: " + line.strip())
            paths.append({"slack": slack, "start": fields[3], "end": fields[4], "clock": fields[5],
                          "arrival": arrival, "skew": skew, "cells": cells})
        else:
            cannot_run("line not understood: " + line.strip())
    if status != 0 or not done:
        cannot_run("the timer session ended with %d before its last line (%s)" % (status, log))
    if not os.path.isfile(report) or os.path.getsize(report) == 0:
        cannot_run("no path report " + report)

    # One path an endpoint across every path group, worst first
    best = {}
    for path in paths:
        if path["end"] not in best or path["slack"] < best[path["end"]]["slack"]:
            best[path["end"]] = path
    ranked = sorted(best.values(), key=lambda path: path["slack"])[:args.count]
    if len(ranked) < args.count:
        cannot_run("%d paths found, %d asked for" % (len(ranked), args.count))

    columns = ["rank", "slack_ps", "capture_clock", "start_unit", "end_unit", "cells", "arrival_ps", "skew_ps",
               "startpoint", "endpoint"]
    with open(os.path.join(args.out, "worst_paths.tsv"), "w") as handle:
        handle.write("# generated-by: scripts/worst_paths.py from %s\n" % args.sdc)
        handle.write("\t".join(columns) + "\n")
        for rank, path in enumerate(ranked, 1):
            handle.write("\t".join([str(rank), "%.1f" % path["slack"], path["clock"], unit_of(path["start"]),
                                    unit_of(path["end"]), str(path["cells"]), "%.1f" % path["arrival"],
                                    "%.1f" % path["skew"], path["start"], path["end"]]) + "\n")

    print("%4s %8s %-9s %-24s %-24s %5s %8s %7s" % ("rank", "slack", "clock", "start unit", "end unit", "cells",
                                                     "arrival", "skew"))
    for rank, path in enumerate(ranked, 1):
        print("%4d %8.1f %-9s %-24s %-24s %5d %8.1f %7.1f" % (rank, path["slack"], path["clock"],
                                                              unit_of(path["start"]), unit_of(path["end"]),
                                                              path["cells"], path["arrival"], path["skew"]))
    if args.against:
        earlier = {}
        try:
            for line in open(args.against):
                if line.startswith("#") or line.startswith("rank\t"):
                    continue
                fields = line.rstrip("\n").split("\t")
                earlier[fields[9]] = float(fields[1])
        except (OSError, IndexError, ValueError) as error:
            cannot_run("the list to compare with can't be read: %s" % error)
        if not earlier:
            cannot_run("no paths in " + args.against)
        print("change against %s (worst %.1f ps there):" % (args.against, min(earlier.values())))
        for rank, path in enumerate(ranked, 1):
            if path["end"] in earlier:
                change = "%+.1f ps, was %.1f" % (path["slack"] - earlier[path["end"]], earlier[path["end"]])
            else:
                change = "not among the other list's paths"
            print("%4d %8.1f %-40s %s" % (rank, path["slack"], path["end"][:40], change))
        print("worst slack %.1f ps against %.1f ps: %+.1f ps" % (ranked[0]["slack"], min(earlier.values()),
                                                                ranked[0]["slack"] - min(earlier.values())))
    failing = [path for path in ranked if path["slack"] < 0]
    verdict = "FAIL" if failing else "PASS"
    print("worst_paths: %s, %d of the %d worst setup paths miss setup, worst %.1f ps (%s)"
          % (verdict, len(failing), len(ranked), ranked[0]["slack"], os.path.join(args.out, "worst_paths.tsv")))
    sys.exit(1 if failing else 0)


if __name__ == "__main__":
    main()
