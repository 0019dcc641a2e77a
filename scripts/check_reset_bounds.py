#!/usr/bin/env python3
"""Hold every path from the reset ports to a max-delay bound or a clocked check, in each mode's SDC.

Usage: check_reset_bounds.py --netlist tce.v --libs "LIB .." --sdc MODE.sdc (once a mode) --out DIR
Exit 0 when every endpoint that a reset port reaches is bounded, 1 when one is not, 2 when the
check can't run.
"""
import argparse
import os
import subprocess
import sys
import time

PORTS = ("rst_n", "apb_presetn")
THREADS = 1
SESSIONS = 4
SESSION_SECONDS = 900
# An unconstrained path end reports this slack, in ps; no bound comes near it.
UNBOUNDED_PS = 1e20
# Start and end transitions, in the order of the session's queries
TRANSITIONS = (("rise", "rise"), ("rise", "fall"), ("fall", "rise"), ("fall", "fall"))

SESSION_TCL = """\
foreach lib {%(libs)s} { read_liberty $lib }
read_verilog %(netlist)s
link_design tce

puts "BOUNDS read_sdc begin"
if {[catch {read_sdc %(sdc)s} message]} {
    puts "BOUNDS read_sdc error [string map {\\n { }} $message]"
    exit 1
}
puts "BOUNDS read_sdc end"

proc is_check {role} { regexp {setup|hold|recovery|removal|width|period|skew|nochange|clock tree} $role }
proc is_max_check {role} { regexp {setup|recovery|nochange} $role }

# What a vertex ends, if anything: an output port, a register's data or reset, a clock gate's
# enable, or a clock pin. With case honoured, a pin whose every check case analysis disables is
# "held": the path stops there, but the timer still reports an unconstrained path to it.
proc endpoint_kind {vertex honour} {
    set pin [$vertex pin]
    if {[$pin is_top_level_port]} {
        return [expr {[get_property $pin direction] eq "input" ? "" : "output"}]
    }
    set kind ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        set role [$edge role]
        if {$role eq "Reg Set/Clr"} { set kind reset }
        if {$role in {"Reg Clk to Q" "Latch En to Q"} || [is_check $role]} { set kind clock; break }
    }
    $edges finish
    if {$kind ne ""} { return $kind }
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        set role [$edge role]
        if {![is_max_check $role]} continue
        if {$honour && [$edge is_disabled_constant]} {
            set held 1
            continue
        }
        if {$role eq "recovery"} { set kind reset; break }
        set kind [expr {[gates_clock [$edge from]] ? "enable" : "data"}]
    }
    $edges finish
    if {$kind eq "" && [info exists held]} { return held }
    return $kind
}

# A clock pin with a combinational arc to an output belongs to a clock gate
proc gates_clock {clock_vertex} {
    set found 0
    set edges [$clock_vertex out_edge_iterator]
    while {[$edges has_next]} {
        if {[[$edges next] role] eq "combinational"} { set found 1 }
    }
    $edges finish
    return $found
}

# The endpoints in the fanout of a port, as {name {kind pin}}, the held pins and the size of the
# cone. With honour set, arcs that case analysis disables are not followed.
proc trace {port honour} {
    set start [lindex [[sta::find_pin $port] vertices] 0]
    set queue [list $start]
    set seen [dict create $start 1]
    set ends {}
    set held {}
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set vertex [lindex $queue $index]
        if {$index > 0} {
            set kind [endpoint_kind $vertex $honour]
            if {$kind eq "held"} {
                lappend held [get_full_name [$vertex pin]]
                continue
            }
            if {$kind ne ""} {
                dict set ends [get_full_name [$vertex pin]] [list $kind [$vertex pin]]
                continue
            }
        }
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[is_check [$edge role]]} continue
            if {$honour && ([$edge is_disabled_constant] || [$edge sim_timing_sense] eq "none")} continue
            set next [$edge to]
            if {![dict exists $seen $next]} {
                dict set seen $next 1
                lappend queue $next
            }
        }
        $edges finish
    }
    return [list $ends $held [llength $queue]]
}

# The max paths from the port to one pin, for each pair of start and end transitions: "bounded",
# "open" or "none", then the worst slack and what bounds them. The timer lists a pin's unconstrained
# paths only when none of those that the query selects is constrained, so each pair is asked for
# on its own. With split unset, one query for all paths tells whether there is any.
proc path_ends {port pin split} {
    set name [get_full_name $pin]
    set states {}
    set worst ""
    set kinds {}
    set queries [expr {$split ? {{-rise_from -rise_to} {-rise_from -fall_to} {-fall_from -rise_to} {-fall_from -fall_to}}
                               : {{-from -to}}}]
    foreach query $queries {
        lassign $query from_option to_option
        set state none
        foreach end [find_timing_paths $from_option [get_ports $port] $to_option $pin -unconstrained -path_delay max \\
                         -group_path_count 1 -endpoint_path_count 1] {
            if {[get_full_name [$end pin]] ne $name} {
                puts "BOUNDS\\tstray\\t$port\\t$name\\t[get_full_name [$end pin]]"
                continue
            }
            if {[$end is_unconstrained]} {
                set state open
                continue
            }
            if {$state eq "none"} { set state bounded }
            set slack [expr {[$end slack] * 1e12}]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
            if {[$end is_path_delay]} {
                lappend kinds max_delay
            } elseif {[$end is_output_delay]} {
                lappend kinds output_delay
            } else {
                lappend kinds check
            }
        }
        lappend states $state
    }
    set worst [expr {$worst eq "" ? "-" : [format %%.1f $worst]}]
    set kinds [expr {[llength $kinds] ? [join [lsort -unique $kinds] ,] : "-"}]
    return [list [join $states ,] $worst $kinds]
}

foreach port {%(ports)s} {
    if {[get_ports -quiet $port] eq ""} {
        puts "BOUNDS\\tmissing\\t$port"
        continue
    }
    puts "BOUNDS\\tport\\t$port\\t[sta::pin_sim_logic_value [sta::find_pin $port]]"
    lassign [trace $port 0] every ignored cone
    lassign [trace $port 1] live held live_cone
    puts "BOUNDS\\tcone\\t$port\\t$cone\\t$live_cone\\t[dict size $every]\\t[dict size $live]"

    # Reached under case analysis: each end must be bounded
    dict for {name item} $live {
        lassign $item kind pin
        puts "BOUNDS\\tend\\t$port\\t$name\\t$kind\\t[join [path_ends $port $pin 1] \\t]"
    }

    # Cut off by case analysis: the timer must find no path to them either, unless they are held
    dict for {name item} $every {
        if {[dict exists $live $name]} continue
        lassign $item kind pin
        set state [expr {$name in $held ? "held" : [lindex [path_ends $port $pin 0] 0]}]
        puts "BOUNDS\\tcut\\t$port\\t$name\\t$kind\\t$state"
    }
}
puts "BOUNDS\\tdone"
"""


def cannot_run(message):
    print("check_reset_bounds: cannot run: " + message)
    sys.exit(2)


def run_sessions(modes, args):
    """One fresh timer session for each SDC, a few at a time."""
    start = time.time()
    waiting = list(modes)
    running = []
    while waiting or running:
        while waiting and len(running) < SESSIONS:
            mode, sdc, folder = waiting.pop(0)
            os.makedirs(folder, exist_ok=True)
            script = os.path.join(folder, "session.tcl")
            with open(script, "w") as handle:
                handle.write(SESSION_TCL % {"libs": " ".join(os.path.abspath(lib) for lib in args.libs.split()),
                                            "netlist": os.path.abspath(args.netlist), "sdc": os.path.abspath(sdc),
                                            "ports": " ".join(PORTS)})
            process = subprocess.Popen(["sta", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", script],
                                       stdout=open(os.path.join(folder, "session.log"), "w"), stderr=subprocess.STDOUT)
            running.append((process, sdc, folder))
        process, sdc, folder = running.pop(0)
        try:
            status = process.wait(timeout=max(1.0, SESSION_SECONDS - (time.time() - start)))
        except subprocess.TimeoutExpired:
            for other in [process] + [item[0] for item in running]:
                other.kill()
                other.wait()
            cannot_run("the sessions ran past %d s" % SESSION_SECONDS)
        if status != 0:
            read_session(os.path.join(folder, "session.log"), sdc, args.netlist)
            cannot_run("the session for %s ended with %d (see %s/session.log)" % (sdc, status, folder))
    return time.time() - start


def read_session(log, sdc, netlist):
    """Per port: its value under case analysis, cone sizes, reached ends and ends cut off."""
    lines = [line.rstrip("\n") for line in open(log)]
    errors = [line for line in lines if line.startswith("BOUNDS read_sdc error")]
    if errors:
        cannot_run("%s: %s" % (sdc, errors[0][len("BOUNDS read_sdc error "):]))
    if "BOUNDS read_sdc end" not in lines or "BOUNDS\tdone" not in lines:
        cannot_run("the session for %s stopped before its last step (see %s)" % (sdc, log))
    begin, end = lines.index("BOUNDS read_sdc begin"), lines.index("BOUNDS read_sdc end")
    notes = [line for line in lines[begin + 1:end] if line.startswith(("Warning", "Error"))]
    errors = [line for line in lines[end:] if line.startswith("Error")]
    if errors:
        cannot_run("%s: %s (see %s)" % (sdc, errors[0], log))

    ports = {}
    fields = {"port": 4, "cone": 7, "end": 8, "cut": 6, "stray": 5, "missing": 3, "done": 2}
    for line in lines:
        if not line.startswith("BOUNDS\t"):
            continue
        words = line.split("\t")
        if words[1] not in fields or len(words) != fields[words[1]]:
            cannot_run("unread line in %s: %s" % (log, line))
        if words[1] == "missing":
            cannot_run("%s has no port %s" % (netlist, words[2]))
        if words[1] == "stray":
            cannot_run("the timer answered for %s with a path to %s (see %s)" % (words[3], words[4], log))
        if words[1] == "port":
            ports[words[2]] = {"value": words[3], "ends": [], "cut": []}
        elif words[1] == "cone":
            ports[words[2]]["cone"] = [int(word) for word in words[3:]]
        elif words[1] == "end":
            port, name, kind, states, worst, bounds = words[2:]
            states = states.split(",")
            if len(states) != len(TRANSITIONS) or set(states) - {"bounded", "open", "none"}:
                cannot_run("unread line in %s: %s" % (log, line))
            ports[port]["ends"].append((name, kind, states, None if worst == "-" else float(worst), bounds))
        elif words[1] == "cut":
            ports[words[2]]["cut"].append((words[3], words[4], words[5]))
    return ports, notes


def verdict(port, states):
    """None for a bounded endpoint, else the reason."""
    if "open" not in states and "bounded" in states:
        return None
    if "open" not in states:
        return "no path in the timer, though no case analysis cuts it off (a false path or a disabled arc)"
    reason = "no max delay or clocked check for %s" % ", ".join(
        "%s %s to %s" % (port, start, end) for (start, end), state in zip(TRANSITIONS, states) if state == "open")
    if "bounded" in states:
        reason += ", though the other transitions are bounded"
    return reason


def check_mode(mode, sdc, folder, netlist):
    ports, notes = read_session(os.path.join(folder, "session.log"), sdc, netlist)
    for note in notes[:3]:
        print("note %s: %s" % (mode, note))
    if len(notes) > 3:
        print("note %s: %d more messages while reading the SDC" % (mode, len(notes) - 3))
    reached = unbounded = 0
    with open(os.path.join(folder, "endpoints.tsv"), "w") as table:
        for port in PORTS:
            if port not in ports:
                cannot_run("no result for %s under %s" % (port, sdc))
            found = ports[port]
            if found["value"] in ("0", "1"):
                cannot_run("%s holds %s at %s, so it reaches nothing" % (sdc, port, found["value"]))
            _, _, structural, live = found["cone"]
            if structural == 0 or not found["ends"]:
                cannot_run("%s reaches no endpoint under %s (%d in its fanout without case analysis)" % (
                    port, sdc, structural))
            if live != len(found["ends"]) or structural != live + len(found["cut"]):
                cannot_run("the counts of endpoints for %s under %s do not add up" % (port, sdc))

            # The timer must agree that case analysis cuts these off
            timed = [name for name, kind, state in found["cut"] if state not in ("none", "held")]
            if timed:
                cannot_run("case analysis cuts %s off from %s, yet the timer finds a path (see %s/session.log)" % (
                    timed[0], port, folder))

            failures = []
            worst = None
            for name, kind, states, slack, bounds in found["ends"]:
                reason = verdict(port, states)
                if reason:
                    failures.append("FAIL %s %s %s (%s): %s" % (mode, port, name, kind, reason))
                elif slack is None or slack >= UNBOUNDED_PS:
                    cannot_run("a constrained path to %s under %s has no finite slack" % (name, sdc))
                elif worst is None or slack < worst[0]:
                    worst = (slack, name)
                table.write("%s\t%s\t%s\t%s\t%s\t%s\t%s\n" % (port, name, kind, "unbounded" if reason else "bounded",
                            ",".join(states), "-" if slack is None else "%.1f" % slack, bounds))
            for name, kind, _ in found["cut"]:
                table.write("%s\t%s\t%s\tcut\t-\t-\t-\n" % (port, name, kind))

            print("%-14s %-12s %4d reached %4d bounded %4d unbounded %5d cut by case analysis%s" % (
                mode, port, len(found["ends"]), len(found["ends"]) - len(failures), len(failures), len(found["cut"]),
                ", worst slack %.1f ps at %s" % worst if worst else ""))
            for failure in failures:
                print(failure)
            reached += len(found["ends"])
            unbounded += len(failures)
    return reached, unbounded


def main():
    parser = argparse.ArgumentParser()
    for option in ("netlist", "libs", "out"):
        parser.add_argument("--" + option, required=True)
    parser.add_argument("--sdc", action="append", default=[])
    args = parser.parse_args()
    if not args.sdc:
        cannot_run("no SDC given")
    if not args.libs.split():
        cannot_run("no Liberty files given")
    for path in args.libs.split() + [args.netlist] + args.sdc:
        if not os.path.exists(path):
            cannot_run("no " + path)

    modes = [(os.path.splitext(os.path.basename(sdc))[0], sdc,
              os.path.join(args.out, "%d_%s" % (index + 1, os.path.splitext(os.path.basename(sdc))[0])))
             for index, sdc in enumerate(args.sdc)]
    seconds = run_sessions(modes, args)

    reached = unbounded = 0
    for mode, sdc, folder in modes:
        counts = check_mode(mode, sdc, folder, args.netlist)
        reached += counts[0]
        unbounded += counts[1]
    print("check_reset_bounds: %d of %d reached endpoints unbounded in %d modes, sessions %.0f s" % (
        unbounded, reached, len(modes), seconds))
    print("FAIL" if unbounded else "PASS")
    return 1 if unbounded else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        cannot_run("%s: %s" % (type(error).__name__, error))
