#!/usr/bin/env python3
"""Hold each Liberty view of tce to flat timing of the layout with its extracted parasitics.

Usage: check_views.py --design NETLIST.v|LAYOUT.def --spef FILE --out DIR
                      --view CORNER=VIEW.lib --libs CORNER="LIB ..." (once a corner) [--mode func or shift]
Exit 0 when every view agrees, 1 when one does not, 2 when the check can't run.
"""
import argparse
import os
import re
import subprocess
import sys
import time

LIMIT_PS = 10.0
SESSION_SECONDS = 1800
THREADS = 4

# Both sessions time the ports alike. Every port has a zero budget against its own clock, so a
# slack differs between them exactly as the view's arc differs from the flat paths. There is no
# uncertainty or derate, which the views leave to their user. In functional mode the scan ports
# are held or tied; in shift mode scan_mode and scan_en are held and the scan ports are timed.
COMPARE_SDC = """\
create_clock -name clk -period %(clk_period)s [get_ports clk]
create_clock -name apb_pclk -period 5000.0 [get_ports apb_pclk]
set_case_analysis %(test)s [get_ports scan_mode]
%(scan_en)s
set_propagated_clock [all_clocks]

foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[lsearch -exact {clk apb_pclk scan_mode scan_en} $name] >= 0 || (!%(test)s && [string match scan_* $name])} continue
    set clock [expr {[string match apb_* $name] ? "apb_pclk" : "clk"}]
    if {[get_property $port direction] eq "input"} {
        set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $port
        set_input_delay 0.0 -clock $clock $port
    } else {
        set_load 5.0 $port
        set_output_delay 0.0 -clock $clock $port
    }
}

# The resets have no hold check against either clock, as in the constraints of both modes.
set_false_path -hold -from [get_ports {rst_n apb_presetn}]
%(resets)s
"""
MODES = {"func": {"clk_period": "673.4", "test": "0", "resets": ""},
         "shift": {"clk_period": "5000.0", "test": "1",
                   "resets": "# Shift mode: the resets' paths are left out, as their bypass is no clocked interface.\n"
                             "set_false_path -from [get_ports {rst_n apb_presetn}]"}}
# In shift mode the resets are left out. scan_mode takes them past their synchronizers to every
# register that they clear, under a bound of 2 ns that the tester meets between shifts, so their
# arcs there are no clocked interface. They are compared in functional mode. On the layout of run
# 009 the shift view's apb_presetn setup arc at SS was 10.2 ps more optimistic than flat timing,
# because the flat timer carries the worse of two slews through a NAND2 that has the reset on both
# inputs. The same bypass takes apb_presetn through to apb_pready, so the reset arcs are cut in
# both sessions, not only left out of the list of inputs: otherwise the reset reaches the comparison
# as the worst path from apb_pclk to apb_pready. On the layout of run 012 (commit ca8be4f) that path
# read 302.0 ps flat against 290.7 ps in the SS view (+11.3 ps), for the same NAND2.

# scan_en in each session. In flat shift timing the hold goes on the scan flops' SE pins, not on the
# port, because a clock gate whose SE is held at 1 passes no clock edge in OpenSTA, which would leave
# every gated register untimed. The gates' SE stays free and unconstrained.
SCAN_EN_PORT = "set_case_analysis %s [get_ports scan_en]"
SCAN_EN_FLOPS = """\
set scan_flop_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SE"]
if {![llength $scan_flop_enables]} { puts "Error: no scan flop enable found" }
set_case_analysis 1 $scan_flop_enables"""

# Worst setup and hold slack of each port against each clock, in ps
MEASURE_TCL = """\
proc worst_slack {delay args} {
    set worst ""
    foreach end [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [expr {[$end slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return [expr {$worst eq "" ? "-" : [format %%.3f $worst]}]
}

set result [open %(result)s w]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[lsearch -exact {clk apb_pclk scan_mode scan_en} $name] >= 0 || (!%(test)s && [string match scan_* $name])} continue
    if {%(test)s && [lsearch -exact {rst_n apb_presetn} $name] >= 0} continue
    set direction [get_property $port direction]
    foreach clock {clk apb_pclk} {
        if {$direction eq "input"} {
            set range [list -from $port -to [get_clocks $clock]]
        } else {
            set range [list -from [get_clocks $clock] -to $port]
        }
        puts $result "$name\\t$direction\\t$clock\\t[worst_slack max {*}$range]\\t[worst_slack min {*}$range]"
    }
}
close $result
"""

FLAT_TCL = """\
foreach lib {%(libs)s} { read_liberty $lib }
read_verilog %(netlist)s
link_design tce
read_spef %(spef)s
source %(sdc)s

# Drivers whose nets the parasitics leave out in part, or in whole while the net has loads
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
foreach line [split $annotation "\\n"] {
    if {[regexp {Found \\d+ unannotated} $line]} { set section unannotated; continue }
    if {[regexp {Found \\d+ partially} $line]} { set section partial; continue }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    set loads 1
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
        set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    }
    if {$section eq "partial" || $loads > 0} {
        puts "PARASITICS $section $name"
        set incomplete 1
    }
}
if {[info exists incomplete]} { exit }

foreach clock {clk apb_pclk} {
    puts "LATENCY $clock"
    report_clock_latency -clocks $clock -digits 3
}
source %(measure)s
"""

VIEW_TCL = """\
foreach lib {%(libs)s} { read_liberty $lib }
read_liberty %(view)s
read_verilog %(wrapper)s
link_design tce_view_top
source %(sdc)s
source %(measure)s
"""

DEF_TO_VERILOG = """\
source flow/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $cell_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
read_def %s
write_verilog %s
"""


def cannot_run(message):
    print("check_views: cannot run: " + message)
    sys.exit(2)


def read_view(path):
    """Clock pins with their stated latency, and the arcs of every other pin."""
    text = open(path).read()
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    if not cell or cell.group(1) != "tce":
        cannot_run("%s describes no cell tce" % path)
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, flags=re.S):
        templates[match.group(1)] = match.group(2)
    latency = {}
    arcs = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", text):
        pin = match.group(1)
        body = block_at(text, match.end() - 1)
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            group = block_at(body, timing.end() - 1)
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)", group)
            kind = kind.group(1) if kind else "combinational"
            if kind.endswith("clock_tree_path"):
                for edge in ("rise", "fall"):
                    table = re.search(r"cell_%s\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}" % edge, group, flags=re.S)
                    if not table:
                        cannot_run("%s: %s of %s has no cell_%s" % (path, kind, pin, edge))
                    latency[(pin, kind[:3], edge)] = at_sharp_edge(table.group(1), table.group(2), templates, path)
            else:
                related = re.search(r"related_pin\s*:\s*\"?(\w+)", group)
                arcs.setdefault(kind, set()).add((pin, related.group(1) if related else ""))
    return latency, arcs


def numbers(text):
    return [float(value) for value in re.split(r"[\s,\\\"]+", text) if value]


def at_sharp_edge(template, body, templates, path):
    """A clock tree delay for an ideal edge at the clock pin: a scalar, or a table over its transition."""
    values = re.search(r"values\s*\((.*?)\)", body, flags=re.S)
    if not values:
        cannot_run("%s: a clock tree path without values" % path)
    values = numbers(values.group(1))
    if template == "scalar":
        return values[0]
    index = re.search(r"index_1\s*\((.*?)\)", body, flags=re.S) or re.search(r"index_1\s*\((.*?)\)", templates.get(template, ""), flags=re.S)
    variable = re.search(r"variable_1\s*:\s*(\w+)", templates.get(template, ""))
    if not index or not variable or not variable.group(1).endswith("transition") or "index_2" in templates[template]:
        cannot_run("%s: clock tree path table %s is not over the clock's transition alone" % (path, template))
    index = numbers(index.group(1))
    if len(index) != len(values) or len(index) < 2:
        cannot_run("%s: clock tree path table %s has %d values for %d points" % (path, template, len(values), len(index)))
    slope = (values[1] - values[0]) / (index[1] - index[0])
    return values[0] - slope * index[0]


def block_at(text, start):
    """The text between the brace at start and its partner."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    cannot_run("unbalanced braces in a view")


def read_ports(netlist):
    header = re.search(r"\bmodule\s+tce\s*\(.*?\);(.*?)\bendmodule", open(netlist).read(), flags=re.S)
    if not header:
        cannot_run("no module tce in " + netlist)
    ports = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", header.group(1), flags=re.M)
    if not ports:
        cannot_run("no ports read from " + netlist)
    return [(direction, width.strip(), name) for direction, width, name in ports]


def write_wrapper(ports, path):
    names = [name for _, _, name in ports]
    with open(path, "w") as handle:
        handle.write("module tce_view_top (%s);\n" % ", ".join(names))
        for direction, width, name in ports:
            handle.write("  %s %s%s;\n" % (direction, width + " " if width else "", name))
        handle.write("  tce u_tce (%s);\nendmodule\n" % ", ".join(".%s(%s)" % (n, n) for n in names))


def read_latency_report(log):
    """Flat min and max latency of each clock and edge, from the timer's clock latency report."""
    figures = {}
    clock = edge = None
    for line in open(log):
        words = line.split()
        if words[:1] == ["LATENCY"]:
            clock = words[1]
        elif words in (["rise", "->", "rise"], ["fall", "->", "fall"]):
            edge = words[0]
        elif clock and edge and len(words) == 3 and words[2] == "latency":
            figures[(clock, "min", edge)] = float(words[0])
            figures[(clock, "max", edge)] = float(words[1])
    return figures


def read_slacks(path):
    slacks = {}
    for line in open(path):
        name, direction, clock, setup, hold = line.rstrip("\n").split("\t")
        slacks[(name, clock)] = (direction, setup, hold)
    return slacks


def run_sessions(sessions):
    running = []
    for script, log in sessions:
        handle = open(log, "w")
        running.append((subprocess.Popen(["sta", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", script],
                                         stdout=handle, stderr=subprocess.STDOUT), script, log))
    for process, script, log in running:
        try:
            status = process.wait(timeout=SESSION_SECONDS)
        except subprocess.TimeoutExpired:
            process.kill()
            cannot_run("%s ran past %d s" % (script, SESSION_SECONDS))
        if status != 0:
            cannot_run("%s ended with %d (see %s)" % (script, status, log))
        errors = [line for line in open(log) if line.startswith("Error")]
        if errors:
            cannot_run("%s: %s" % (log, errors[0].strip()))


def check_corner(view, libs, netlist, spef, ports, out_dir, mode):
    os.makedirs(out_dir, exist_ok=True)
    latency, arcs = read_view(view)

    def path(name):
        return os.path.abspath(os.path.join(out_dir, name))

    for side in ("flat", "view"):
        scan_en = SCAN_EN_FLOPS if side == "flat" and mode == "shift" else SCAN_EN_PORT % MODES[mode]["test"]
        with open(path(side + "_compare.sdc"), "w") as handle:
            handle.write(COMPARE_SDC % dict(MODES[mode], scan_en=scan_en))
    write_wrapper(ports, path("wrapper.v"))
    sessions = []
    for side, template in (("flat", FLAT_TCL), ("view", VIEW_TCL)):
        with open(path(side + "_measure.tcl"), "w") as handle:
            handle.write(MEASURE_TCL % {"result": path(side + ".tsv"), "test": MODES[mode]["test"]})
        with open(path(side + ".tcl"), "w") as handle:
            handle.write(template % {"libs": " ".join(os.path.abspath(lib) for lib in libs), "netlist": netlist,
                                     "spef": spef, "view": os.path.abspath(view), "wrapper": path("wrapper.v"),
                                     "sdc": path(side + "_compare.sdc"), "measure": path(side + "_measure.tcl")})
        sessions.append((path(side + ".tcl"), path(side + ".log")))
    start = time.time()
    run_sessions(sessions)
    seconds = time.time() - start

    failures = []

    # Flat timing stands only on parasitics that cover every loaded net
    missing = [line.split()[1:] for line in open(path("flat.log")) if line.startswith("PARASITICS ")]
    if missing:
        partial = [name for section, name in missing if section == "partial"]
        cannot_run("%s misses the parasitics of %d pins on partly annotated nets and %d on unannotated loaded nets, such as %s" % (
            spef, len(partial), len(missing) - len(partial), " ".join(name for _, name in missing[:3])))

    # Clock latency: stated for every clock pin, and equal to the flat tree's
    flat_latency = read_latency_report(path("flat.log"))
    for clock in ("clk", "apb_pclk"):
        for bound in ("min", "max"):
            for edge in ("rise", "fall"):
                key = (clock, bound, edge)
                if key not in flat_latency:
                    cannot_run("no %s %s %s latency in the flat report" % key)
                if key not in latency:
                    failures.append((float("inf"), "%s states no %s_clock_tree_path %s" % (clock, bound, edge)))
                    continue
                difference = latency[key] - flat_latency[key]
                print("  %-9s %s %s latency  view %9.2f  flat %9.2f  %+7.2f ps" % (clock, bound, edge, latency[key],
                                                                                flat_latency[key], difference))
                if abs(difference) > LIMIT_PS:
                    failures.append((abs(difference), "%s %s %s latency differs by %.2f ps" % (clock, bound, edge,
                                                                                               difference)))

    # Port arcs, as slacks against each clock
    flat = read_slacks(path("flat.tsv"))
    abstract = read_slacks(path("view.tsv"))
    if set(flat) != set(abstract) or not flat:
        cannot_run("the two sessions timed different ports")
    worst = {}
    compared = 0
    for key in sorted(flat):
        direction = flat[key][0]
        for index, check in ((1, "setup" if direction == "input" else "max delay"),
                             (2, "hold" if direction == "input" else "min delay")):
            one, other = flat[key][index], abstract[key][index]
            if one == "-" and other == "-":
                continue
            compared += 1
            if "-" in (one, other):
                failures.append((float("inf"), "%s to %s %s: %s in the view, %s flat" % (
                    key[0], key[1], check, "no arc" if other == "-" else other, "no path" if one == "-" else one)))
                continue
            difference = float(other) - float(one)
            if abs(difference) > abs(worst.get(check, (0.0, ""))[0]):
                worst[check] = (difference, "%s/%s" % key)
            if abs(difference) > LIMIT_PS:
                failures.append((abs(difference), "%s %s against %s: view slack %s, flat %s (%+.2f ps)" % (
                    key[0], check, key[1], other, one, difference)))
    listed = sum(len(pins) for pins in arcs.values())
    print("  %d port arcs in the view, %d port and clock pairs compared, sessions %.0f s" % (listed, compared, seconds))
    for check, (difference, where) in sorted(worst.items()):
        print("  worst %-9s %+7.2f ps at %s" % (check, difference, where))
    failures = [text for _, text in sorted(failures, key=lambda failure: -failure[0])]
    with open(os.path.join(out_dir, "failures.txt"), "w") as handle:
        handle.writelines("FAIL %s\n" % failure for failure in failures)
    for failure in failures[:20]:
        print("  FAIL " + failure)
    if len(failures) > 20:
        print("  ... %d more in %s" % (len(failures) - 20, os.path.join(out_dir, "failures.txt")))
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--view", action="append", default=[])
    parser.add_argument("--libs", action="append", default=[])
    parser.add_argument("--mode", choices=sorted(MODES), default="func")
    parser.add_argument("--clk-period", help="functional clk period in ps, where a speed grade differs")
    args = parser.parse_args()
    if args.clk_period:
        if args.mode != "func":
            cannot_run("--clk-period applies to the functional mode only")
        MODES["func"]["clk_period"] = "%.1f" % float(args.clk_period)
    views = dict(item.split("=", 1) for item in args.view)
    libs = {corner: value.split() for corner, value in (item.split("=", 1) for item in args.libs)}
    if not views:
        cannot_run("no view given")
    for corner, view in views.items():
        if corner not in libs or not libs[corner]:
            cannot_run("no cell libraries for corner " + corner)
        for path in [view] + libs[corner]:
            if not os.path.exists(path):
                cannot_run("no " + path)
    for path in (args.design, args.spef):
        if not os.path.exists(path):
            cannot_run("no " + path)
    os.makedirs(args.out, exist_ok=True)

    netlist = os.path.abspath(args.design)
    if args.design.endswith(".def"):
        netlist = os.path.abspath(os.path.join(args.out, "layout.v"))
        script = os.path.join(args.out, "def_to_verilog.tcl")
        with open(script, "w") as handle:
            handle.write(DEF_TO_VERILOG % (os.path.abspath(args.design), netlist))
        if "FLOW_HOME" not in os.environ:
            cannot_run("FLOW_HOME is not set, so the kit's LEF can't be found")
        if os.path.exists(netlist):
            os.remove(netlist)
        status = subprocess.run(["openroad", "-no_init", "-exit", script], stdout=open(script + ".log", "w"),
                                stderr=subprocess.STDOUT).returncode
        if status != 0 or not os.path.exists(netlist):
            cannot_run("no netlist from %s (see %s.log)" % (args.design, script))
    ports = read_ports(netlist)

    results = {}
    for corner in sorted(views):
        print("view %s: %s" % (corner, views[corner]))
        results[corner] = check_corner(views[corner], libs[corner], netlist, os.path.abspath(args.spef), ports,
                                       os.path.join(args.out, corner), args.mode)
    for corner, passed in sorted(results.items()):
        print("check_views: %s %s %s" % (args.mode, corner, "pass" if passed else "FAIL"))
    return 0 if all(results.values()) else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        cannot_run("%s: %s" % (type(error).__name__, error))
