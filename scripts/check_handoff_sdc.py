#!/usr/bin/env python3
"""Load a hand-off SDC as a parent's flow would, with the views alone, and hold it to its rules.

Usage: check_handoff_sdc.py --sdc tce_MODE_CORNER.sdc --libs "LIB .." --netlist tce.v --spef tce.spef
                            --clock NAME=PERIOD_PS (once a clock) [--block-slacks TSV]
                            [--pending FILE --key KEY] --out DIR
A failed check whose name, as KEY:CHECK, a row of the pending list covers is reported and does not
fail. Exit 0 when every check passes, 1 when one fails, 2 when the check can't run.
"""
import argparse
import fnmatch
import os
import re
import subprocess
import sys

THREADS = 4
SESSION_SECONDS = 1800
# Port slacks under the hand-off SDC and under the flow's own constraints must agree to this, in ps.
SLACK_TOLERANCE_PS = 0.5

# Commands that a hand-off SDC may hold: SDC and OpenSTA's own, no Tcl of a flow
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_input_delay", "set_output_delay",
    "set_driving_cell", "set_input_transition", "set_load", "set_case_analysis", "set_timing_derate",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_disable_timing",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_units", "group_path",
}

SESSION_TCL = """\
foreach lib {%(libs)s} { read_liberty $lib }
read_verilog %(netlist)s
link_design tce
read_spef %(spef)s

puts "HANDOFF read_sdc begin"
if {[catch {read_sdc %(sdc)s} message]} { puts "HANDOFF read_sdc error $message" }
puts "HANDOFF read_sdc end"

foreach clock [all_clocks] {
    set sources [lmap source [get_property $clock sources] { get_full_name $source }]
    puts "HANDOFF clock [get_name $clock] [get_property $clock period] [$clock is_propagated] $sources"
}

# Every listing of check_setup, with what bounds the ports and endpoints that it names
with_output_to_variable report { check_setup -verbose }
set section ""
foreach line [split $report "\\n"] {
    if {[regexp {^Warning: (.*)$} $line -> section]} {
        puts "HANDOFF warning $section"
        continue
    }
    if {$section eq "" || ![regexp {^\\s+(\\S+)} $line -> name]} continue
    set bounded 0
    if {[string match "*missing set_input_delay*" $section]} {
        set ends [find_timing_paths -from [get_ports $name] -path_delay max]
    } elseif {[string match "*unconstrained endpoint*" $section]} {
        set endpoint [get_pins -quiet $name]
        if {$endpoint eq ""} { set endpoint [get_ports $name] }
        set ends [find_timing_paths -to $endpoint -path_delay max]
    } else {
        set ends {}
    }
    foreach end $ends { if {[$end is_path_delay]} { set bounded 1 } }
    puts "HANDOFF listed [list $section] $name $bounded"
}

set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
foreach port [get_ports *] {
    if {[get_full_name $port] in $clock_ports} continue
    puts "HANDOFF slack [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
puts "HANDOFF done"
"""


def cannot_run(message):
    print("check_handoff_sdc: cannot run: " + message)
    sys.exit(2)


def read_text_rules(path):
    """Commands outside SDC, sourced files, helper procedures and machine paths."""
    faults = []
    statement = ""
    for number, line in enumerate(open(path), 1):
        if line.lstrip().startswith("#") and not statement:
            continue
        statement += line
        if line.rstrip("\n").endswith("\\"):
            continue
        words = statement.split()
        statement = ""
        if not words:
            continue
        if words[0] not in SDC_COMMANDS:
            faults.append("line %d: %s is no SDC command" % (number, words[0]))
        if "-reference_pin" in words:
            faults.append("line %d: a budget against a reference pin" % number)
        if re.search(r"(^|[\s{\"'])(/|~/|\.\./)[\w.-]", line):
            faults.append("line %d: a file path" % number)
    return faults


def read_block_slacks(path):
    slacks = {}
    for line in open(path):
        name, setup, hold = line.rstrip("\n").split("\t")
        slacks[name] = (setup, hold)
    if not slacks:
        cannot_run("no port slacks in " + path)
    return slacks


def read_pending(path):
    return [line.split()[0] for line in open(path) if line.strip() and not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser()
    for option in ("sdc", "libs", "netlist", "spef", "out"):
        parser.add_argument("--" + option, required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--block-slacks")
    parser.add_argument("--pending")
    parser.add_argument("--key", default="check-handoff-sdc")
    args = parser.parse_args()
    pending = read_pending(args.pending) if args.pending else []
    clocks = {}
    for item in args.clock:
        name, _, period = item.partition("=")
        clocks[name] = float(period)
    if not clocks:
        cannot_run("no clock expected")
    libs = args.libs.split()
    inputs = libs + [args.sdc, args.netlist, args.spef] + ([args.block_slacks] if args.block_slacks else [])
    for path in inputs:
        if not os.path.exists(path):
            cannot_run("no " + path)
    os.makedirs(args.out, exist_ok=True)
    script = os.path.join(args.out, "load.tcl")
    log = os.path.join(args.out, "load.log")
    with open(script, "w") as handle:
        handle.write(SESSION_TCL % {"libs": " ".join(os.path.abspath(lib) for lib in libs),
                                    "netlist": os.path.abspath(args.netlist), "spef": os.path.abspath(args.spef),
                                    "sdc": os.path.abspath(args.sdc)})

    # A fresh session: the kit's cells, the netlist, its parasitics and the SDC, nothing else
    try:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", script],
                                stdout=open(log, "w"), stderr=subprocess.STDOUT, timeout=SESSION_SECONDS).returncode
    except subprocess.TimeoutExpired:
        cannot_run("the session ran past %d s" % SESSION_SECONDS)
    lines = [line.rstrip("\n") for line in open(log)]
    if status != 0 or "HANDOFF done" not in lines:
        cannot_run("the session ended with %d before its last step (see %s)" % (status, log))

    results = []
    listed_pending = []

    def check(name, passed, figure):
        item = "%s:%s" % (args.key, name.replace(" ", "_"))
        if not passed and any(item == row or item.startswith(row + ":") or fnmatch.fnmatchcase(item, row) for row in pending):
            listed_pending.append(name)
            print("%-4s %-22s %s, listed as pending" % ("FAIL", name, figure))
            return
        results.append(bool(passed))
        print("%-4s %-22s %s" % ("PASS" if passed else "FAIL", name, figure))

    # The file itself
    faults = read_text_rules(args.sdc)
    check("SDC text", not faults, "SDC commands only, no source, proc or path" if not faults
          else "%d faults, such as %s" % (len(faults), faults[0]))

    # Reading it
    begin, end = lines.index("HANDOFF read_sdc begin"), lines.index("HANDOFF read_sdc end")
    messages = [line for line in lines[begin + 1:end] if re.match(r"(HANDOFF read_sdc error|Warning|Error)", line)]
    check("read without a message", not messages, "%d warnings or errors" % len(messages)
          + (", such as: " + messages[0].replace("HANDOFF read_sdc error ", "Error: ") if messages else ""))

    # Clocks, each on its own port with its period, propagated
    found = {}
    for line in lines:
        if line.startswith("HANDOFF clock "):
            words = line.split()
            found[words[2]] = (float(words[3]), words[4] == "1", words[5:])
    wrong = []
    for name, period in sorted(clocks.items()):
        if name not in found:
            wrong.append(name + " missing")
        elif abs(found[name][0] - period) > 1e-3 or found[name][2] != [name] or not found[name][1]:
            wrong.append("%s %.1f ps on %s%s" % (name, found[name][0], " ".join(found[name][2]),
                                                 "" if found[name][1] else ", ideal"))
    wrong += ["%s not expected" % name for name in sorted(set(found) - set(clocks))]
    check("clocks", not wrong, ", ".join("%s %.1f ps" % item for item in sorted(clocks.items())) if not wrong
          else ", ".join(wrong))

    # Ports without a budget and endpoints without a check, unless a path delay bounds them
    warnings = [line[len("HANDOFF warning "):] for line in lines if line.startswith("HANDOFF warning ")]
    listed = []
    for line in lines:
        if line.startswith("HANDOFF listed "):
            match = re.match(r"HANDOFF listed \{?(.*?)\}? (\S+) ([01])$", line)
            if not match:
                cannot_run("unread line in %s: %s" % (log, line))
            listed.append(match.groups())
    unbudgeted = [name for section, name, bounded in listed if "missing set_" in section and bounded == "0"]
    unchecked = [name for section, name, bounded in listed if "unconstrained endpoint" in section and bounded == "0"]
    bounded_names = [name for section, name, bounded in listed if bounded == "1"]
    check("port budgets", not unbudgeted, "every port but %s, which a path delay bounds" % " ".join(
        name for section, name, _ in listed if "missing set_input" in section and name in bounded_names) if not unbudgeted
          else "%d ports without, such as %s" % (len(unbudgeted), " ".join(unbudgeted[:4])))
    check("endpoints", not unchecked, "%d bounded by a path delay alone" % sum(
        1 for section, name, _ in listed if "unconstrained endpoint" in section and name in bounded_names) if not unchecked
          else "%d unconstrained, such as %s" % (len(unchecked), unchecked[0]))
    others = [text for text in warnings if not re.search(r"missing set_(input|output)_delay|unconstrained endpoint", text)]
    check("other setup checks", not others, "clocks on every register, no loop" if not others else "; ".join(others))

    # The same slack at every port as under the flow's own constraints
    if args.block_slacks:
        block = read_block_slacks(args.block_slacks)
        handoff = {}
        for line in lines:
            if line.startswith("HANDOFF slack "):
                words = line.split()
                handoff[words[2]] = (words[3], words[4])
        worst = (0.0, "")
        differ = []
        for name in sorted(set(block) | set(handoff)):
            if name not in block or name not in handoff:
                differ.append(name + " timed in one session only")
                continue
            for check_name, one, other in zip(("setup", "hold"), block[name], handoff[name]):
                if one == other:
                    continue
                try:
                    difference = float(other) - float(one)
                except ValueError:
                    differ.append("%s %s %s, block %s" % (name, check_name, other, one))
                    continue
                if abs(difference) > abs(worst[0]):
                    worst = (difference, "%s %s" % (name, check_name))
                if abs(difference) > SLACK_TOLERANCE_PS:
                    differ.append("%s %s %+.2f ps" % (name, check_name, difference))
        check("same as the block", not differ, "%d ports, largest difference %.3f ps%s" % (len(block), abs(worst[0]),
              " at " + worst[1] if worst[1] else "") if not differ else "%d differ, such as %s" % (len(differ), differ[0]))

    print("check_handoff_sdc: %d of %d checks pass%s (%s)" % (sum(results), len(results) + len(listed_pending),
          ", %d listed as pending" % len(listed_pending) if listed_pending else "", args.sdc))
    return 0 if all(results) else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        cannot_run("%s: %s" % (type(error).__name__, error))
