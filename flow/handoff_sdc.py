#!/usr/bin/env python3
"""Write the hand-off SDC of one mode and corner from the flow's constraints and the views.

Usage: handoff_sdc.py --mode MODE --corner CORNER --sdc FLOW.sdc --libs "LIB .." --netlist tce.v
                      --spef tce.spef --view tce_CORNER.lib --out tce_MODE_CORNER.sdc --work DIR
Exit 0 when the file is written, 2 when it can't be.
"""
import argparse
import os
import re
import subprocess
import sys

THREADS = 4
SESSION_SECONDS = 1800

# The flow's constraints are read as sign-off reads them: one corner, parasitics, clocks propagated.
# Every port budget then names a register near the mean clock arrival, whose arrival the session
# records, and the block's own slack at every port is kept for the load check.
SESSION_TCL = """\
foreach lib {%(libs)s} { read_liberty $lib }
read_verilog %(netlist)s
link_design tce
read_spef %(spef)s
set ::clock_tree_built 1
read_sdc %(sdc)s
set_propagated_clock [all_clocks]
write_sdc -digits 4 %(raw)s

set handle [open %(raw)s]
set text [read $handle]
close $handle
set out [open %(arrivals)s w]
foreach {match name} [regexp -all -inline -- {-reference_pin \\[get_pins \\{([^\\}]+)\\}\\]} $text] {
    if {[info exists seen($name)]} continue
    set seen($name) 1
    set pin [get_pins $name]
    puts $out [join [list $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] "\\t"]
}
close $out

set out [open %(clocks)s w]
foreach clock [all_clocks] {
    set port [lindex [get_property $clock sources] 0]
    set loads [get_pins -of_objects [get_nets [get_full_name $port]] -filter "direction == input"]
    set late [tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin arrival_max_rise }]]
    set early [tcl::mathfunc::min {*}[lmap pin $loads { get_property $pin arrival_min_rise }]]
    puts $out [join [list [get_name $clock] [get_full_name $port] [get_property $port slew_max_rise] $late $early] "\\t"]
}
close $out
%(scan_en)s
# Paths to an output that a set_max_delay -ignore_clock_latency bounds: the timer leaves the
# reference register out of their output delay, so each gets a bound of its own in the hand-off.
set out [open %(bounded)s w]
foreach port [all_outputs] {
    set starts {}
    foreach end [find_timing_paths -to $port -path_delay max -group_path_count 100 -endpoint_path_count 100 -unique_paths_to_endpoint] {
        if {[$end is_path_delay]} { lappend starts [get_full_name [get_property $end startpoint]] }
    }
    foreach start [lsort -unique $starts] {
        set end [lindex [find_timing_paths -from [get_ports $start] -to $port -path_delay max] 0]
        puts $out [join [list $start [get_full_name $port] [expr {[$end data_required_time] * 1e12}]] "\\t"]
    }
}
close $out

# Worst setup and hold slack at every port but the clocks, in ps
set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
set out [open %(slacks)s w]
foreach port [get_ports *] {
    if {[get_full_name $port] in $clock_ports} continue
    puts $out [join [list [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]] "\\t"]
}
close $out
"""

HEADER = """\
# Chalcedony-TCE hand-off constraints, {mode} mode, {corner_upper} corner
# generated-by: flow/handoff_sdc.py from {sdc}, the views' netlist and SPEF and {view}
#
# Port budgets count from the mean clock arrival at the registers. Each input and output delay
# here holds that arrival as a number, so the file needs no helper: a budget B on an input is B
# plus the late arrival for -max and the early arrival for -min, and on an output B less the same.
# The arrivals are those of the register nearest the mean, at {corner_upper} with the derates
# below, as the flow's own constraints take them:
{arrivals}
# The {corner_upper} Liberty view states these latencies from the clock pins:
{stated}
# The latency moves with the corner by a good part of the budgets, and an SDC holds one value for
# each delay, so each corner has a file of its own. Read it with the kit's cells at {corner_upper},
# the netlist and the SPEF, and keep the clocks propagated, as set below.
"""

# Shift mode: the flow's constraints hold scan_en at 1 on its port. In a parent's timer (OpenSTA) a
# clock gate whose SE is held at 1 passes no clock edge, which leaves every register behind the 17
# gates untimed: 24,526 endpoints on the layout of run 012. The hand-off therefore holds the scan
# flops' SE pins at 1 and leaves scan_en free at the gates, where it is timed against its 2 ns
# budget. The scan flops load SI as before, and the gates' output is the shift clock. The block's
# own port slacks are taken under the same constraints.
SCAN_EN_PORT = "set_case_analysis 1 [get_ports {scan_en}]"
SCAN_EN_FLOPS = 'set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SE"]'
SCAN_EN_SESSION = """
# The scan flops' SE pins, not the port, hold scan_en at 1 (see SCAN_EN_FLOPS in handoff_sdc.py).
unset_case_analysis [get_ports scan_en]
%s
""" % SCAN_EN_FLOPS

BUDGET_COMMANDS = ("set_input_delay", "set_output_delay")
GROUPED_COMMANDS = BUDGET_COMMANDS + ("set_load", "set_driving_cell")


def cannot_run(message):
    print("handoff_sdc: cannot run: " + message)
    sys.exit(2)


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    cannot_run("unbalanced braces in the Liberty view")


def stated_latency(view, slews):
    """Min and max clock tree path of each clock pin's rising edge, at the pin's transition."""
    text = open(view).read()
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, flags=re.S):
        templates[match.group(1)] = match.group(2)
    found = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", text):
        pin = match.group(1)
        if pin not in slews:
            continue
        body = block_at(text, match.end() - 1)
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            group = block_at(body, timing.end() - 1)
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)_clock_tree_path", group)
            table = re.search(r"cell_rise\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", group, flags=re.S)
            if not kind or not table:
                continue
            values = re.search(r"values\s*\((.*?)\)", table.group(2), flags=re.S)
            if not values:
                cannot_run("%s: a clock tree path of %s without values" % (view, pin))
            values = numbers(values.group(1))
            if table.group(1) == "scalar":
                found[(pin, kind.group(1))] = values[0]
                continue
            index = re.search(r"index_1\s*\((.*?)\)", table.group(2), flags=re.S) \
                or re.search(r"index_1\s*\((.*?)\)", templates.get(table.group(1), ""), flags=re.S)
            if not index:
                cannot_run("%s: a clock tree path of %s without an index" % (view, pin))
            found[(pin, kind.group(1))] = interpolate(numbers(index.group(1)), values, slews[pin])
    for pin in slews:
        for bound in ("min", "max"):
            if (pin, bound) not in found:
                cannot_run("%s states no %s_clock_tree_path for %s" % (view, bound, pin))
    return found


def numbers(text):
    return [float(value) for value in re.split(r"[\s,\\\"]+", text) if value]


def interpolate(points, values, at):
    if len(points) != len(values) or len(points) < 2:
        cannot_run("a clock tree path table of %d values over %d points" % (len(values), len(points)))
    for low in range(len(points) - 1):
        if at <= points[low + 1] or low == len(points) - 2:
            span = points[low + 1] - points[low]
            return values[low] + (values[low + 1] - values[low]) * (at - points[low]) / span


def statements(path):
    """The SDC's commands, continuation lines joined, without write_sdc's banner."""
    joined = []
    pending = ""
    for line in open(path):
        line = line.rstrip("\n")
        if line.endswith("\\"):
            pending += line + "\n"
            continue
        joined.append(pending + line)
        pending = ""
    return [text for text in joined if text.strip() and not text.startswith("#")]


def rewrite(commands, arrivals):
    """Budgets as numbers, and one command for each run of commands that differ only in the port."""
    reference = re.compile(r" -reference_pin \[get_pins \{([^}]+)\}\]")
    port_at_end = re.compile(r"^(.*) \[get_ports \{([^}]+)\}\]$")
    result = []
    groups = {}
    for text in commands:
        words = text.split()
        if words[0] in BUDGET_COMMANDS:
            found = reference.search(text)
            if found:
                pin = found.group(1)
                if pin not in arrivals:
                    cannot_run("no arrival recorded for " + pin)
                if (" -max" in text) == (" -min" in text):
                    cannot_run("a budget with both or neither of -min and -max: " + text)
                late, early = arrivals[pin]
                arrival = late if " -max" in text else early
                budget = float(words[1])
                value = budget + arrival if words[0] == "set_input_delay" else budget - arrival
                text = "%s %.4f%s" % (words[0], value, text[len(words[0]) + 1 + len(words[1]):])
                text = reference.sub("", text)
                note = "# %s budget %.1f ps, arrival %.1f ps" % ("input" if words[0] == "set_input_delay" else "output",
                                                                  budget, arrival)
            else:
                note = None
        else:
            note = None
        match = port_at_end.match(text)
        if words[0] in GROUPED_COMMANDS and match and "\n" not in text:
            key = match.group(1)
            if key in groups:
                groups[key][1].append(match.group(2))
                continue
            groups[key] = [len(result), [match.group(2)], note]
            result.append(None)
            continue
        result.append(text)
    for key, (position, ports, note) in groups.items():
        command = "%s [get_ports {%s}]" % (key, " ".join(sorted(ports, key=natural)))
        result[position] = (note + "\n" + command) if note else command
    return result


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


LIB_CELL_DERATE = re.compile(r"^set_timing_derate .*\[get_lib_cells \{([^}]+)\}\]$")


def settle_derates(body):
    """Each run of derates on library cells in the order of the cells' names.

    The timer writes them in no fixed order, so two runs of one layout would give two files."""
    settled, run = [], []
    for text in body + [None]:
        found = LIB_CELL_DERATE.match(text) if text is not None else None
        if found:
            run.append((found.group(1), len(run), text))
            continue
        settled.extend(text for _, _, text in sorted(run))
        run = []
        if text is not None:
            settled.append(text)
    return settled


def main():
    parser = argparse.ArgumentParser()
    for option in ("mode", "corner", "sdc", "libs", "netlist", "spef", "view", "out", "work"):
        parser.add_argument("--" + option, required=True)
    args = parser.parse_args()
    libs = args.libs.split()
    for path in libs + [args.sdc, args.netlist, args.spef, args.view]:
        if not os.path.exists(path):
            cannot_run("no " + path)
    os.makedirs(args.work, exist_ok=True)

    def work(name):
        return os.path.abspath(os.path.join(args.work, name))

    names = {"libs": " ".join(os.path.abspath(lib) for lib in libs), "netlist": os.path.abspath(args.netlist),
             "spef": os.path.abspath(args.spef), "sdc": os.path.abspath(args.sdc), "raw": work("flow.sdc"),
             "arrivals": work("arrivals.tsv"), "clocks": work("clocks.tsv"), "slacks": work("block_slacks.tsv"),
             "bounded": work("bounded.tsv"), "scan_en": SCAN_EN_SESSION if args.mode == "shift" else ""}
    for name in ("raw", "arrivals", "clocks", "slacks", "bounded"):
        if os.path.exists(names[name]):
            os.remove(names[name])
    with open(work("session.tcl"), "w") as handle:
        handle.write(SESSION_TCL % names)

    # Session
    log = work("session.log")
    try:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", work("session.tcl")],
                                stdout=open(log, "w"), stderr=subprocess.STDOUT, timeout=SESSION_SECONDS).returncode
    except subprocess.TimeoutExpired:
        cannot_run("the session ran past %d s" % SESSION_SECONDS)
    errors = [line.strip() for line in open(log) if line.startswith("Error")]
    if status != 0 or errors:
        cannot_run("the session ended with %d%s (see %s)" % (status, ", " + errors[0] if errors else "", log))
    for name in ("raw", "arrivals", "clocks", "slacks", "bounded"):
        if not os.path.exists(names[name]):
            cannot_run("the session wrote no " + names[name])

    arrivals = {}
    for line in open(names["arrivals"]):
        pin, late, early = line.rstrip("\n").split("\t")
        arrivals[pin] = (float(late), float(early))
    clocks = {}
    for line in open(names["clocks"]):
        clock, port, slew, late, early = line.rstrip("\n").split("\t")
        clocks[clock] = (port, float(slew), (float(late) + float(early)) / 2)
    commands = statements(names["raw"])
    if args.mode == "shift":
        held = [index for index, text in enumerate(commands) if text.strip() == SCAN_EN_PORT]
        if len(held) != 1:
            cannot_run("the shift constraints hold scan_en at its port %d times, not once" % len(held))
        commands[held[0]] = "# scan_en: held at 1 on the scan flops' SE pins and free at the clock gates,\n" \
                            "# whose SE held at 1 would pass no clock edge in OpenSTA\n" + SCAN_EN_FLOPS
    body = settle_derates(rewrite(commands, arrivals))
    output_delays = {}
    for text in body:
        found = re.match(r"set_output_delay (\S+) .* -max .*\[get_ports \{([^}]+)\}\]$", text.split("\n")[-1])
        if found:
            for port in found.group(2).split():
                output_delays[port] = float(found.group(1))
    for line in open(names["bounded"]):
        start, port, required = line.rstrip("\n").split("\t")
        if port not in output_delays:
            continue
        body.append("# %s to %s: the flow's bound less the latency that the output delay here holds" % (start, port))
        body.append("set_max_delay %.4f -ignore_clock_latency -from [get_ports {%s}] -to [get_ports {%s}]"
                    % (float(required) + output_delays[port], start, port))
    if any("-reference_pin" in text for text in body):
        cannot_run("a reference pin is left in the hand-off SDC")

    # The reference latency must lie within the latency that the view states at this corner.
    stated = stated_latency(args.view, {port: slew for port, slew, _ in clocks.values()})
    referenced = {}
    for text in commands:
        found = re.search(r"-clock \[get_clocks \{(\w+)\}\].* -reference_pin \[get_pins \{([^}]+)\}\]", text)
        if found:
            referenced.setdefault(found.group(1), found.group(2))
    arrival_lines = []
    stated_lines = []
    for clock, (port, slew, driver) in sorted(clocks.items()):
        low, high = stated[(port, "min")], stated[(port, "max")]
        stated_lines.append("#   %-9s %.1f to %.1f ps (min and max_clock_tree_path, rising, %.1f ps transition)"
                            % (port, low, high, slew))
        if clock not in referenced:
            continue
        late, early = arrivals[referenced[clock]]
        arrival_lines.append("#   %-9s %.1f ps late, %.1f ps early (%s)" % (clock, late, early, referenced[clock]))
        # The boundary driver's delay to the clock pin counts in the arrival but not in the view.
        middle = (late + early) / 2 - driver
        if not low <= middle <= high:
            cannot_run("%s reaches its reference register %.1f ps after its pin, outside the %.1f to %.1f ps that %s states"
                       % (clock, middle, low, high, args.view))

    header = HEADER.format(mode={"func": "functional"}.get(args.mode, args.mode), corner_upper=args.corner.upper(),
                           sdc=args.sdc, view=os.path.basename(args.view), arrivals="\n".join(arrival_lines),
                           stated="\n".join(stated_lines))
    temporary = args.out + ".new"
    with open(temporary, "w") as handle:
        handle.write(header + "\n" + "\n".join(body) + "\n")
    os.replace(temporary, args.out)
    print("handoff_sdc: %s, %d commands from %d" % (args.out, len(body), len(commands)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        cannot_run("%s: %s" % (type(error).__name__, error))
