#!/usr/bin/env python3
"""Timing survey of a final layout at the grade's period, from the reports of grade/fast/survey.tcl.

Usage: survey.py --reports DIR --out DIR [--signoff report.json]

Writes OUT/survey.txt and OUT/histogram.tsv. Exit 0 when the survey is written, whatever the
slack, and 2 when a report is missing or holds a line that is not understood.
"""
import argparse
import json
import math
import os
import re
import statistics
import sys

CLOCK = "clk"
PERIOD_PS = 612.2
BIN_PS = 10
TABLE_BINS_ABOVE_PS = 60
SKEW_MAX_PS = 60.0
INSERTION_MAX_PS = 380.0
PORT_OFFSET_MAX_PS = 0.05 * PERIOD_PS
HIGH_FANOUT = 16
# A control flop that reaches many sinks through buffers is cloned next to its loads, which is taken
# to remove half of its clock-to-output and buffer delay.
CLONE_SHARE = 0.5
BUFFERS = ("BUF", "INV", "HB")
SLVT_GAIN = (0.15, 0.20)
# Placement is taken to win back half of the net delay on a path; the rest is distance it needs.
PLACEMENT_SHARE = 0.5
SLVT_SHARE_MAX = 0.32
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
PATH_SETS = ("endpoint", "loop", "loop_end", "port_in", "port_out", "ram_from", "ram_to", "next_stage")
PATH_COLUMNS = ["set", "startpoint", "start_cell", "endpoint", "end_cell", "group", "capture_clock", "slack_ps",
                "skew_ps", "arrival_ps"]
PORT_GROUPS = [("pixel and history ingress", ("pix_", "hist_")), ("egress", ("enc_",)),
               ("frame sideband", ("frame_",)), ("resets and scan", ("rst_n", "apb_presetn", "scan_")),
               ("APB", ("apb_",))]
LOOP_REGISTERS = ["u_reuse.dec_valid", "u_reuse.dec_pass", "u_queue.write_pointer", "u_queue.read_pointer",
                  "u_queue.count", "u_queue.write_pending", "u_queue.slot_return", "u_ingress.slot_return_q",
                  "u_ingress.slots", "u_ingress.credits", "u_ingress.gap", "u_ingress.ready_q"]


class CannotRun(Exception):
    pass


def lines_of(path):
    if not os.path.isfile(path):
        raise CannotRun("no report " + path)
    with open(path) as handle:
        return handle.read().splitlines()


def to_float(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CannotRun("%s: '%s' is not a number" % (where, text))
    if math.isnan(value) or math.isinf(value):
        raise CannotRun("%s: '%s' is not a finite number" % (where, text))
    return value


# Units

def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def unit_of(name):
    """The unit of a pin or instance: the top-level instance, each lane and the candidate unit apart."""
    if "/" not in name and "." not in name and not name.startswith(("spare_", "u_")):
        return "ports"
    instance = instance_of(name)
    lane = re.match(r"u_search\.g_lane\[(\d+)\]\.u_lane\.", instance)
    if lane:
        return "u_search.u_lane%s" % lane.group(1)
    if instance.startswith("u_search.u_cand."):
        return "u_search.u_cand"
    if "." in instance:
        return instance.split(".", 1)[0]
    return "spares" if instance.startswith("spare_") else "(top)"


def register_base(pin):
    """A register's name without its bit and the synthesis suffix: u_ingress.slots[3]$_DFF_P_/D -> u_ingress.slots."""
    return re.sub(r"(\[\d+\])*\$.*$", "", instance_of(pin))


# Reports

def read_paths(path):
    rows = {name: [] for name in PATH_SETS}
    header = None
    for number, line in enumerate(lines_of(path), 1):
        where = "%s line %d" % (os.path.basename(path), number)
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if header is None:
            if fields != PATH_COLUMNS:
                raise CannotRun("%s: header is not %s" % (where, " ".join(PATH_COLUMNS)))
            header = fields
            continue
        if len(fields) != len(PATH_COLUMNS) or fields[0] not in rows:
            raise CannotRun("%s not understood: %s" % (where, line[:120]))
        row = dict(zip(PATH_COLUMNS, fields))
        for key in ("slack_ps", "skew_ps", "arrival_ps"):
            row[key] = to_float(row[key], where)
        rows[fields[0]].append(row)
    if header is None:
        raise CannotRun("no header in " + path)
    if not rows["endpoint"]:
        raise CannotRun("no endpoint rows in " + path)
    ends = [(row["endpoint"], row["group"]) for row in rows["endpoint"]]
    if len(set(ends)) != len(ends):
        raise CannotRun("an endpoint is listed twice in one path group in " + path)
    return rows


PIN_LINE = re.compile(r"^\s*(?:(\d+)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)$")
LABELS = ("clock source latency", "clock network delay (propagated)", "input external delay", "output external delay",
          "clock uncertainty", "clock reconvergence pessimism", "library setup time", "clock gating setup time",
          "max_delay", "min_delay")
LABEL_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[\^v]\s+)?(clock \S+ \((?:rise|fall) edge\)|%s)$"
                        % "|".join(re.escape(label) for label in LABELS))
TIME_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time)$")
SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((VIOLATED|MET)\)$")


def read_path_report(path):
    """Every path of a full report: its header, the launch and capture entries, and the slack."""
    name = os.path.basename(path)
    paths, current, state = [], None, "between"
    for number, line in enumerate(lines_of(path), 1):
        where = "%s line %d" % (name, number)
        text = line.strip()
        if text.startswith("Startpoint:"):
            if state != "between":
                raise CannotRun("%s: a path starts before the last one's slack" % where)
            current = {"start": text.split()[1], "launch": [], "capture": [], "line": number}
            state = "head"
            continue
        if state == "between":
            if text and not text.startswith("Warning") and not text.startswith("No paths"):
                raise CannotRun("%s not understood: %s" % (where, text[:120]))
            continue
        if state == "head":
            if text.startswith("Endpoint:"):
                current["end"] = text.split()[1]
            elif text.startswith("Path Group:"):
                current["group"] = text.split(":", 1)[1].strip()
            elif text.startswith("Path Type:"):
                if text != "Path Type: max":
                    raise CannotRun("%s: not a setup path: %s" % (where, text))
            elif text.startswith("(") or not text or set(text) == {"-"}:
                pass
            elif text.split() and text.split()[-1] == "Description":
                if "end" not in current or "group" not in current:
                    raise CannotRun("%s: path header without its endpoint or group" % where)
                state = "launch"
            else:
                raise CannotRun("%s not understood: %s" % (where, text[:120]))
            continue
        if not text or set(text) == {"-"}:
            continue
        section = current["launch"] if state == "launch" else current["capture"] if state == "capture" else None
        pin = PIN_LINE.match(line)
        label = LABEL_LINE.match(line)
        time = TIME_LINE.match(line)
        slack = SLACK_LINE.match(line)
        if pin and section is not None:
            fanout, delay, at, edge, pin_name, cell = pin.groups()
            section.append({"fanout": int(fanout) if fanout else None, "delay": float(delay), "time": float(at),
                            "pin": pin_name, "cell": cell})
        elif label and section is not None:
            section.append({"label": label.group(3), "delay": float(label.group(1)), "time": float(label.group(2))})
        elif time:
            kind = time.group(2)
            if state == "launch" and kind == "data arrival time":
                current["arrival"] = float(time.group(1))
                state = "capture"
            elif state == "capture" and kind == "data required time":
                current["required"] = float(time.group(1))
                state = "summary"
            elif state != "summary":
                raise CannotRun("%s: %s out of place" % (where, kind))
        elif slack and state == "summary":
            current["slack"] = float(slack.group(1))
            paths.append(current)
            state = "between"
        else:
            raise CannotRun("%s not understood: %s" % (where, text[:120]))
    if state != "between":
        raise CannotRun("%s line %d: the last path ends before its slack" % (name, current["line"]))
    return paths


def edge_time(entries, where):
    for entry in entries:
        if entry.get("label", "").startswith("clock ") and entry["label"].endswith("edge)"):
            return entry["time"]
    raise CannotRun("%s: no clock edge" % where)


def analyse(path, report):
    """Skew, depth, fanout, wire and Vt figures of one full path."""
    where = "%s line %d" % (report, path["line"])
    launch = path["launch"]
    pins = [index for index, entry in enumerate(launch) if "pin" in entry]
    if not pins:
        raise CannotRun("%s: no pins on the path" % where)
    external = [index for index, entry in enumerate(launch) if entry.get("label") == "input external delay"]
    if external:
        start_kind = "in"
        first = external[0]
        before = [index for index in pins if index < first]
        launch_latency = (launch[before[-1]]["time"] - edge_time(launch, where)) if before else 0.0
        data = launch[first + 1:]
    else:
        own = [index for index in pins if instance_of(launch[index]["pin"]) == path["start"]]
        if not own:
            raise CannotRun("%s: the startpoint %s has no clock pin on the path" % (where, path["start"]))
        first = own[0]
        has_edge = any(entry.get("label", "").endswith("edge)") for entry in launch[:first])
        launch_latency = launch[first]["time"] - edge_time(launch, where) if has_edge else 0.0
        start_kind = "RAM" if launch[first]["cell"].startswith("fake") else "reg"
        data = launch[first + 1:]
    data = [entry for entry in data if "pin" in entry]
    if not data:
        raise CannotRun("%s: no data path" % where)
    end = data[-1]
    if end["cell"] == "out":
        end_kind = "out"
    elif end["cell"].startswith("fake"):
        end_kind = "RAM"
    elif end["cell"].startswith("ICG"):
        end_kind = "gate"
    else:
        end_kind = "reg"

    capture = path["capture"]
    clock_pins = [entry for entry in capture if "pin" in entry]
    capture_latency = clock_pins[-1]["time"] - edge_time(capture, where) if clock_pins else 0.0
    crpr = sum(entry["delay"] for entry in capture if entry.get("label") == "clock reconvergence pessimism")

    cells, wire, lvt_delay, lvt_cells, cell_count = 0.0, 0.0, 0.0, 0, 0
    stages, instances = [], []
    for index, entry in enumerate(data):
        if entry["cell"] in ("in", "out"):
            continue
        if entry["fanout"] is None:
            wire += entry["delay"]
            continue
        cells += entry["delay"]
        cell_count += 1
        instances.append((instance_of(entry["pin"]), entry["cell"]))
        if entry["cell"].endswith("_L"):
            lvt_cells += 1
            lvt_delay += entry["delay"]
        following = data[index + 1]["delay"] if index + 1 < len(data) and data[index + 1]["fanout"] is None else 0.0
        stages.append((entry["fanout"], entry["delay"] + following, entry["cell"]))
    if not stages:
        raise CannotRun("%s: no cell on the data path" % where)
    launching = 1 if start_kind in ("reg", "RAM") else 0

    # A launching flop's own buffer tree: the buffers and inverters right after it, and the sinks they reach
    tree_delay, reach = 0.0, 0
    if start_kind == "reg":
        reach = stages[0][0]
        tree_delay = stages[0][1]
        for fanout, delay, cell in stages[1:]:
            if not cell.startswith(BUFFERS):
                break
            reach += fanout - 1
            tree_delay += delay
    return {
        "start": path["start"], "end_pin": end["pin"],
        "start_unit": "ports" if start_kind == "in" else unit_of(path["start"]),
        "end_unit": "ports" if end_kind == "out" else unit_of(end["pin"]),
        "shape": "%s to %s" % (start_kind, end_kind), "end_kind": end_kind, "slack": path["slack"],
        "skew": launch_latency - capture_latency - crpr, "depth": cell_count - launching,
        "cells": cell_count, "wire_delay": wire,
        "wire_share": wire / (cells + wire) if cells + wire > 0 else 0.0,
        "lvt_share": lvt_cells / cell_count, "lvt_delay": lvt_delay, "fanout": max(stage[0] for stage in stages),
        "reach": reach, "tree_delay": tree_delay, "instances": instances,
    }


def read_arrivals(path):
    arrivals = {}
    header = None
    for number, line in enumerate(lines_of(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if header is None:
            if fields != ["clock", "pin", "kind", "port", "arrival_ps"]:
                raise CannotRun("%s line %d: unexpected header" % (os.path.basename(path), number))
            header = fields
            continue
        if len(fields) != 5 or fields[2] not in ("register", "macro") or fields[3] not in ("0", "1"):
            raise CannotRun("%s line %d not understood: %s" % (os.path.basename(path), number, line[:120]))
        if fields[0] == CLOCK:
            arrivals[instance_of(fields[1])] = (fields[2], fields[3] == "1",
                                                to_float(fields[4], "clock_arrivals.tsv line %d" % number))
    if not arrivals:
        raise CannotRun("no %s arrivals in %s" % (CLOCK, path))
    return arrivals


def read_masters(path):
    counts = {}
    header = None
    for number, line in enumerate(lines_of(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if header is None:
            if fields != ["master", "count"]:
                raise CannotRun("masters.tsv line %d: unexpected header" % number)
            header = fields
            continue
        if len(fields) != 2 or not fields[1].isdigit():
            raise CannotRun("masters.tsv line %d not understood: %s" % (number, line[:120]))
        counts[fields[0]] = int(fields[1])
    if not counts:
        raise CannotRun("no masters in " + path)
    return counts


def read_figure(path, pattern):
    text = " ".join(lines_of(path))
    found = re.search(pattern + r"\s+(-?\d+\.?\d*)\s*$", text)
    if not found:
        raise CannotRun("no figure in %s: %s" % (os.path.basename(path), text[:120]))
    return float(found.group(1))


def read_signoff(path):
    if not os.path.isfile(path):
        raise CannotRun("no sign-off report " + path)
    try:
        report = json.load(open(path))
        figure = report["figures"]["setup_slack_func_SS_ns"]
        items = [item for item in report["checks"]["slack"]["items"] if item["name"] == "setup/func/SS"]
    except (ValueError, KeyError, TypeError) as error:
        raise CannotRun("sign-off report %s can't be read: %s" % (path, error))
    if len(items) != 1:
        raise CannotRun("sign-off report %s has no single setup/func/SS item" % path)

    # Worst slack of each path group, from the run's own path report
    groups, group = {}, None
    paths = os.path.join(os.path.dirname(path), "timing", "func", "SS", "setup.rpt")
    for line in lines_of(paths):
        found = re.match(r"^Path Group: (.+)$", line.strip())
        if found:
            group = found.group(1)
            continue
        slack = SLACK_LINE.match(line)
        if slack:
            if group is None:
                raise CannotRun("%s: a slack before any path group" % paths)
            groups[group] = min(groups.get(group, float("inf")), float(slack.group(1)) * 1000.0)
            group = None
    if CLOCK not in groups:
        raise CannotRun("%s: no %s path group" % (paths, CLOCK))
    return figure * 1000.0, items[0]["text"], report.get("verdict", "?"), groups


# Tables

def table(head, rows, aligns=None):
    widths = [max(len(str(row[column])) for row in [head] + rows) for column in range(len(head))]
    aligns = aligns or ["<"] + [">"] * (len(head) - 1)
    out = []
    for index, row in enumerate([head] + rows):
        out.append("  ".join("%*s" % (-widths[c] if aligns[c] == "<" else widths[c], row[c])
                             for c in range(len(head))).rstrip())
        if index == 0:
            out.append("  ".join("-" * width for width in widths))
    return out


def ps(value):
    text = "%.1f" % value
    return "0.0" if text == "-0.0" else text


def group_order(name):
    return (name in ("ports", "scan in (SI)"), name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reports", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--signoff", help="report.json of a sign-off run of the slack check")
    args = parser.parse_args()
    folder = args.reports

    rows = read_paths(os.path.join(folder, "paths.tsv"))
    report = "failing_paths.rpt"
    failing = read_path_report(os.path.join(folder, report))
    arrivals = read_arrivals(os.path.join(folder, "clock_arrivals.tsv"))
    masters = read_masters(os.path.join(folder, "masters.tsv"))
    worst_all = read_figure(os.path.join(folder, "setup_slack.rpt"), r"worst slack max")
    tns_all = read_figure(os.path.join(folder, "setup_tns.rpt"), r"tns max")
    signoff = read_signoff(args.signoff) if args.signoff else None

    # The reports must agree with each other: one full path for every endpoint below zero. An
    # endpoint of two path groups (a bounded crossing beside a clocked path) counts by its worst.
    by_end = {}
    for row in rows["endpoint"]:
        if row["endpoint"] not in by_end or row["slack_ps"] < by_end[row["endpoint"]]["slack_ps"]:
            by_end[row["endpoint"]] = row
    if abs(min(by_end[end]["slack_ps"] for end in by_end) - worst_all) > 0.06:
        raise CannotRun("setup_slack.rpt gives %.1f ps, the endpoint list %.2f ps"
                        % (worst_all, min(row["slack_ps"] for row in rows["endpoint"])))
    paths = [analyse(path, report) for path in failing]
    seen = set()
    for path, figures in zip(failing, paths):
        row = by_end.get(figures["end_pin"])
        if row is None:
            raise CannotRun("%s line %d: endpoint %s is not in paths.tsv" % (report, path["line"], figures["end_pin"]))
        if abs(row["slack_ps"] - path["slack"]) > 0.06:
            raise CannotRun("%s line %d: slack %.1f ps against %.2f ps in paths.tsv"
                            % (report, path["line"], path["slack"], row["slack_ps"]))
        seen.add(figures["end_pin"])
    missing = [end for end, row in by_end.items() if row["slack_ps"] < -0.05 and end not in seen]
    if missing:
        raise CannotRun("%d endpoints below zero have no path in %s, such as %s" % (len(missing), report, missing[0]))
    paths = [figures for figures in paths if figures["slack"] < 0 or by_end[figures["end_pin"]]["slack_ps"] < 0]

    out = []
    worst_clock = min(row["slack_ps"] for row in by_end.values() if row["capture_clock"] == CLOCK)
    margin = max(0.0, -worst_clock)

    # Histogram by unit
    clock_ends = [row for row in by_end.values() if row["capture_clock"] == CLOCK]
    groups = {}
    for row in clock_ends:
        if row["end_cell"] == "port":
            name = "ports"
        elif row["endpoint"].endswith("/SI"):
            name = "scan in (SI)"
        else:
            name = unit_of(row["endpoint"])
        groups.setdefault(name, []).append(row["slack_ps"])
    low = min(math.floor(slack / BIN_PS) * BIN_PS for slacks in groups.values() for slack in slacks)
    high = max(math.floor(slack / BIN_PS) * BIN_PS for slacks in groups.values() for slack in slacks)
    bins = list(range(low, high + BIN_PS, BIN_PS))
    names = sorted(groups, key=group_order)
    histogram = ["# generated-by: grade/fast/survey.py from %s; bin is the lower edge in ps, %d ps wide" % (folder, BIN_PS),
                 "\t".join(["group"] + [str(edge) for edge in bins])]
    for name in names + ["all"]:
        slacks = [s for values in groups.values() for s in values] if name == "all" else groups[name]
        counts = [0] * len(bins)
        for slack in slacks:
            counts[(math.floor(slack / BIN_PS) * BIN_PS - low) // BIN_PS] += 1
        histogram.append("\t".join([name] + [str(count) for count in counts]))

    shown = [edge for edge in bins if edge < TABLE_BINS_ABOVE_PS]
    head = ["group", "ends", "<0", "worst", "TNS"] + [str(edge) for edge in shown] + [">=%d" % TABLE_BINS_ABOVE_PS]
    body = []
    for name in names + ["all"]:
        slacks = [s for values in groups.values() for s in values] if name == "all" else groups[name]
        counts = [sum(1 for s in slacks if edge <= s < edge + BIN_PS) for edge in shown]
        body.append([name, len(slacks), sum(1 for s in slacks if s < 0), ps(min(slacks)),
                     ps(sum(s for s in slacks if s < 0))] + counts + [sum(1 for s in slacks if s >= TABLE_BINS_ABOVE_PS)])
    out.append("# generated-by: grade/fast/survey.py from %s" % folder)
    out.append("")
    out.append("Setup at SS, functional mode, %s at %.1f ps, flow's SPEF" % (CLOCK, PERIOD_PS))
    out.append("")
    out.append("Endpoint slack by unit (ps), %d ps bins by lower edge" % BIN_PS)
    out.extend(table(head, body))

    # Failing groups
    arrival_values = [value[2] for value in arrivals.values() if value[0] == "register"]
    earliest, mean = min(arrival_values), sum(arrival_values) / len(arrival_values)
    next_room = {}
    for row in rows["next_stage"]:
        base = instance_of(row["startpoint"])
        next_room[base] = min(next_room.get(base, float("inf")), row["slack_ps"])

    def skew_room(figures):
        if figures["end_kind"] != "reg":
            return 0.0
        instance = instance_of(figures["end_pin"])
        if instance not in arrivals:
            raise CannotRun("no clock arrival for " + instance)
        kind, port, arrival = arrivals[instance]
        room = min(earliest + SKEW_MAX_PS - arrival, INSERTION_MAX_PS - arrival, next_room.get(instance, float("inf")))
        if port:
            room = min(room, mean + PORT_OFFSET_MAX_PS - arrival)
        return max(0.0, room)

    steps = ["skew", "clone", "SLVT", "placement"]
    for figures in paths:
        left = -figures["slack"]
        gains = {
            "skew": skew_room(figures),
            "clone": CLONE_SHARE * figures["tree_delay"] if figures["reach"] >= HIGH_FANOUT else 0.0,
            "SLVT": sum(SLVT_GAIN) / 2 * figures["lvt_delay"],
            "placement": PLACEMENT_SHARE * figures["wire_delay"],
        }
        figures["taken"] = {}
        for step in steps:
            take = min(left, gains[step])
            figures["taken"][step] = take
            left -= take
        figures["left"] = left
        figures["possible"] = gains

    def cause(figures):
        deficit = -figures["slack"]
        parts = {"adverse skew": max(0.0, figures["skew"]),
                 "fan-out": CLONE_SHARE * figures["tree_delay"] if figures["reach"] >= HIGH_FANOUT else 0.0,
                 "wire": PLACEMENT_SHARE * figures["wire_delay"],
                 "Vt": sum(SLVT_GAIN) / 2 * figures["lvt_delay"]}
        name, part = max(parts.items(), key=lambda item: item[1])
        return name if part >= deficit else "logic depth"

    failing_groups = {}
    for figures in paths:
        key = (figures["start_unit"], figures["end_unit"], figures["shape"])
        failing_groups.setdefault(key, []).append(figures)
    ordered = sorted(failing_groups.items(), key=lambda item: min(f["slack"] for f in item[1]))
    out.append("")
    out.append("Failing paths by launch and capture unit and shape (%d endpoints, %d groups)" % (len(paths), len(ordered)))
    head = ["launch", "capture", "shape", "ends", "worst", "TNS", "skew", "depth", "fanout", "reach", "wire", "LVT",
            "cause"]
    body = []
    for (start, end, shape), members in ordered:
        worst = min(members, key=lambda f: f["slack"])
        body.append([start, end, shape, len(members), ps(worst["slack"]), ps(sum(f["slack"] for f in members)),
                     ps(statistics.mean(f["skew"] for f in members)), "%.1f" % statistics.mean(f["depth"] for f in members),
                     worst["fanout"], worst["reach"] or "-", "%.0f%%" % (100 * worst["wire_share"]),
                     "%.0f%%" % (100 * worst["lvt_share"]), cause(worst)])
    out.extend(table(head, body, ["<", "<", "<"] + [">"] * 9 + ["<"]))
    out.append("skew: mean launch less capture clock arrival after pessimism removal (positive is adverse); depth: mean "
               "cells after the launch; fanout (largest net), reach (sinks of the launching flop through its buffers), "
               "wire (share of net delay) and LVT (share of cells): the worst path's")

    # Plan
    out.append("")
    out.append("Plan by group on the worst path, gain taken / gain possible in ps, cheapest first (skew within %.0f ps "
               "and %.0f ps, clones for a reach of %d and over, SLVT %.0f%% of LVT delay, placement %.0f%% of net delay)"
               % (SKEW_MAX_PS, INSERTION_MAX_PS, HIGH_FANOUT, 100 * sum(SLVT_GAIN) / 2, 100 * PLACEMENT_SHARE))
    head = ["launch", "capture", "shape", "worst"] + steps + ["RTL", "ends left"]
    body = []
    for (start, end, shape), members in ordered:
        worst = min(members, key=lambda f: f["slack"])
        body.append([start, end, shape, ps(worst["slack"])]
                    + ["%s/%s" % (ps(worst["taken"][step]), ps(worst["possible"][step])) for step in steps]
                    + [ps(worst["left"]), "%d of %d" % (sum(1 for f in members if f["left"] > 0.05), len(members))])
    out.extend(table(head, body, ["<", "<", "<"] + [">"] * 7))

    out.append("")
    out.append("Plan over every failing endpoint")
    head = ["after", "ends failing", "worst", "mean gain", "largest gain"]
    body = [["survey", len(paths), ps(-margin), "-", "-"]]
    # A layout that meets timing has no failing endpoint, and so no step to plan.
    for index, step in enumerate(steps if paths else []):
        remaining = [-f["slack"] - sum(f["taken"][s] for s in steps[:index + 1]) for f in paths]
        taken = [f["taken"][step] for f in paths]
        body.append([step, sum(1 for value in remaining if value > 0.05), ps(-max(remaining)),
                     ps(statistics.mean(taken)), ps(max(taken))])
    out.extend(table(head, body))
    swapped = {name for f in paths for name, cell in f["instances"] if cell.endswith("_L")}
    cells = {master: count for master, count in masters.items()
             if not master.startswith(PHYSICAL_ONLY) and not master.startswith("fake")}
    total = sum(cells.values())
    slvt = sum(count for master, count in cells.items() if master.endswith("_SL"))
    unknown = [master for master in cells if not master.endswith(("_L", "_SL"))]
    if unknown:
        raise CannotRun("cells of no known flavour in masters.tsv: " + " ".join(unknown[:5]))
    out.append("SLVT step: %d LVT cells on failing paths, which would take the SLVT share from %.1f%% to %.1f%% "
               "(at most %.0f%%); gain range %.0f%% to %.0f%% of LVT delay"
               % (len(swapped), 100.0 * slvt / total, 100.0 * (slvt + len(swapped)) / total, 100 * SLVT_SHARE_MAX,
                  100 * SLVT_GAIN[0], 100 * SLVT_GAIN[1]))
    out.append("Skew step: earliest register %.1f ps, mean %.1f ps, latest %.1f ps; a capture register moves "
               "later by at most its next stage's slack" % (earliest, mean, max(arrival_values)))

    # Dispatch loop
    out.append("")
    out.append("Dispatch loop: worst path inside the loop and from any start, by register")
    inside, anywhere = {}, {}
    for row in rows["loop"]:
        base = register_base(row["endpoint"])
        if base not in inside or row["slack_ps"] < inside[base]["slack_ps"]:
            inside[base] = row
    for row in rows["loop_end"]:
        base = register_base(row["endpoint"])
        if base not in anywhere or row["slack_ps"] < anywhere[base]["slack_ps"]:
            anywhere[base] = row
    absent = [name for name in LOOP_REGISTERS if name not in anywhere]
    if absent:
        raise CannotRun("no path to the loop registers " + " ".join(absent))
    head = ["register", "in loop", "from", "any start", "from"]
    body = []
    for name in LOOP_REGISTERS:
        own = inside.get(name)
        other = anywhere[name]
        body.append([name, ps(own["slack_ps"]) if own else "-", register_base(own["startpoint"]) if own else "-",
                     ps(other["slack_ps"]), register_base(other["startpoint"])])
    out.extend(table(head, body, ["<", ">", "<", ">", "<"]))
    loop_worst = min(row["slack_ps"] for row in rows["loop"])
    out.append("Loop slack: %.1f ps over %d paths inside the loop" % (loop_worst, len(rows["loop"])))

    # Ports
    out.append("")
    out.append("Port paths, each port by its worst path")
    head = ["group", "direction", "ports", "<0", "worst", "port", "TNS"]
    body = []
    def port_group(row):
        port = row["startpoint"] if row["set"] == "port_in" else row["endpoint"]
        for name, prefixes in PORT_GROUPS:
            if port.startswith(prefixes):
                return name
        raise CannotRun("port %s is in no port group" % port)

    for name, prefixes in PORT_GROUPS:
        for direction, key, port_column in (("in", "port_in", "startpoint"), ("out", "port_out", "endpoint")):
            members = [row for row in rows[key] if port_group(row) == name]
            if not members:
                continue
            worst = min(members, key=lambda row: row["slack_ps"])
            body.append([name, direction, len(members), sum(1 for row in members if row["slack_ps"] < 0),
                         ps(worst["slack_ps"]), worst[port_column], ps(sum(min(0.0, row["slack_ps"]) for row in members))])
    out.extend(table(head, body, ["<", "<", ">", ">", ">", "<", ">"]))

    # RAMs
    out.append("")
    out.append("RAM paths, each endpoint by its worst path")
    head = ["RAM", "direction", "ends", "<0", "worst", "endpoint"]
    body = []
    for ram in ("fakeram_256x64", "fakeregfile_128x64"):
        for direction, key, column in (("from", "ram_from", "start_cell"), ("to", "ram_to", "end_cell")):
            members = [row for row in rows[key] if row[column] == ram and row["capture_clock"] == CLOCK]
            if not members:
                raise CannotRun("no paths %s %s" % (direction, ram))
            worst = min(members, key=lambda row: row["slack_ps"])
            body.append([ram, direction, len(members), sum(1 for row in members if row["slack_ps"] < 0),
                         ps(worst["slack_ps"]), worst["endpoint"]])
    out.extend(table(head, body, ["<", "<", ">", ">", ">", "<"]))

    # Vt mix and margin
    out.append("")
    out.append("SLVT share: %d of %d cells, %.1f%% (at most %.0f%%)" % (slvt, total, 100.0 * slvt / total,
                                                                       100 * SLVT_SHARE_MAX))
    out.append("Margin to find on the flow's SPEF: %.1f ps (worst %s slack %.1f ps, %d endpoints below zero, TNS %.1f ps;"
               " every group %.1f ps, TNS %.1f ps)" % (margin, CLOCK, worst_clock, len(paths),
                                                      sum(f["slack"] for f in paths), worst_all, tns_all))
    if signoff:
        out.append("Sign-off's extraction: setup at SS %.1f ps (%s), %s" % (signoff[0], signoff[2], signoff[1]))
        named = re.search(r" to (\S+);", signoff[1])
        row = by_end.get(named.group(1)) if named else None
        if row is None:
            raise CannotRun("sign-off's worst endpoint is not in paths.tsv: " + signoff[1])
        out.append("Sign-off's worst endpoint %s is captured by %s (%s group); here it has %.1f ps"
                   % (row["endpoint"], row["capture_clock"], row["group"], row["slack_ps"]))
        out.append("Sign-off's worst slack by path group at SS: " + ", ".join(
            "%s %.1f ps" % (name, value) for name, value in sorted(signoff[3].items())))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "histogram.tsv"), "w") as handle:
        handle.write("\n".join(histogram) + "\n")
    with open(os.path.join(args.out, "survey.txt"), "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out[2:]))
    print("survey: margin to find %.1f ps, %d endpoints below zero (%s)"
          % (margin, len(paths), os.path.join(args.out, "survey.txt")))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print("survey: cannot run: %s" % error)
        sys.exit(2)
