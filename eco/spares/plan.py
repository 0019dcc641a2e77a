#!/usr/bin/env python3
"""Spare cell plan of release 1.2 on release 1.1's final layout.

Usage: plan.py --def FINAL.def --lef CELLS.lef ... --registers registers.tsv --plan plan.tcl --report plan.txt --listing planned.tsv
               [--area-budget UM2]
Exit 0 with a complete plan, 1 when the plan breaks one of its own rules, 2 when it can't run.
"""
import argparse
import bisect
import os
import re
import sys

# Distances in um
REACH = 20.0
FULL_STEP = 18.0
SLVT_STEP = 10.0
SLVT_MIN_REGISTERS = 10
CHANNEL_MIN_WIDTH = 2.0
CLUSTER_SPREAD = 3.0
EDGE_SITES = 4
# Manhattan distance from a cluster's point to the centre of each of its cells
CELL_SPREAD = 4.5
# Spacing kept between a spare's own M2 (the scan flop's and XOR2's) and the held M2 wiring, in DEF units
M2_CLEARANCE = 20
SEARCH_SITES = 120
# The upper channels hold only short gaps between the RAM pin registers and their hold buffers.
CHANNEL_EDGE_SITES = 1
CHANNEL_CELL_SPREAD = 6.0
# A cluster's cells stand within a few um of its point, so the plan keeps registers this much nearer
REACH_KEPT = 1.5
MOVE_LIMIT = 10.0
NAME_STEP = 5.0
LEAF_SETUP_MARGIN = 20.0
LEAF_HOLD_MARGIN = 10.0
FLOPS_PER_LEAF = 3
# A leaf behind a clock gate counts this much further, so that a free-running leaf nearby wins
GATED_DETOUR = 10.0
SLVT_UNITS = {"u_csc.": "colour conversion", "u_reuse.": "reuse refit", "u_search.u_cand.": "candidate stage"}

# Cluster mixes: function, master, count
FULL = [("inv", "INVx2_ASAP7_75t_L", 2), ("nand2", "NAND2x1_ASAP7_75t_L", 2), ("nor2", "NOR2x1_ASAP7_75t_L", 2),
        ("aoi22", "AOI22x1_ASAP7_75t_L", 1), ("oai22", "OAI22x1_ASAP7_75t_L", 1),
        ("xor2", "XOR2x1_ASAP7_75t_L", 1), ("xnor2", "XNOR2x1_ASAP7_75t_L", 1), ("buf", "BUFx2_ASAP7_75t_L", 1),
        ("hold", "HB1xp67_ASAP7_75t_L", 2), ("flop", "SDFHx1_ASAP7_75t_L", 2),
        ("tielo", "TIELOx1_ASAP7_75t_L", 1), ("tiehi", "TIEHIx1_ASAP7_75t_L", 1)]
CHANNEL = [("inv", "INVx2_ASAP7_75t_L", 1), ("nand2", "NAND2x1_ASAP7_75t_L", 1), ("nor2", "NOR2x1_ASAP7_75t_L", 1),
           ("buf", "BUFx2_ASAP7_75t_L", 1), ("hold", "HB1xp67_ASAP7_75t_L", 1), ("flop", "SDFHx1_ASAP7_75t_L", 1),
           ("tielo", "TIELOx1_ASAP7_75t_L", 1), ("tiehi", "TIEHIx1_ASAP7_75t_L", 1)]
SLVT = [("inv", "INVx2_ASAP7_75t_SL", 1), ("nand2", "NAND2x2_ASAP7_75t_SL", 1), ("nor2", "NOR2x2_ASAP7_75t_SL", 1),
        ("buf", "BUFx2_ASAP7_75t_SL", 1), ("tielo", "TIELOx1_ASAP7_75t_L", 1), ("tiehi", "TIEHIx1_ASAP7_75t_L", 1)]
MIXES = {"full": FULL, "channel": CHANNEL, "slvt": SLVT}

# Inputs of these functions sit on the cluster's TIEHI, the rest on its TIELO. A flop's SE and CLK
# join the design's nets instead.
HIGH_TIED = {"nand2", "aoi22"}
JOINED_PINS = {"SE", "CLK"}


class PlanError(Exception):
    pass


def cannot_run(message):
    print("plan: cannot run: " + message)
    sys.exit(2)


def read_lefs(paths):
    """Master -> [width, height, [input pins], [M2 rectangles]] in um, and via -> M2 rectangles."""
    masters = {}
    vias = {}
    for path in paths:
        name = None
        pin = None
        via = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = [0.0, 0.0, [], []]
            elif words[0] == "VIA":
                via = words[1]
                vias[via] = []
            elif words[0] == "END" and len(words) > 1 and words[1] in (name, via):
                name = via = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer == "M2" and (name or via):
                box = tuple(float(value) for value in words[1:5])
                (masters[name][3] if name else vias[via]).append(box)
            elif name and words[0] == "SIZE":
                masters[name][0] = float(words[1])
                masters[name][1] = float(words[3])
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION" and words[1] == "INPUT":
                masters[name][2].append(pin)
            elif name and pin and words[:2] == ["END", pin]:
                pin = None
    return masters, vias


def read_m2(text, units, vias):
    """M2 wiring of the signal nets, as boxes in DEF units: wires at their width with half-width
    ends, via pads and patches."""
    half = 9
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    via_boxes = {name: [tuple(round(v * units) for v in box) for box in boxes] for name, boxes in vias.items()}
    for match in re.finditer(r"^\s*- (\S+) \+ RECT M2 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M):
        via_boxes.setdefault(match.group(1), []).append(tuple(int(v) for v in match.group(2, 3, 4, 5)))
    boxes = []
    for statement in re.finditer(r"(?:ROUTED|NEW) (M\d) ([^\n;]*)", body):
        layer, rest = statement.groups()
        tokens = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)|(\w+)", rest)
        x = y = None
        for px, py, r0, r1, r2, r3, word in tokens:
            if px:
                nx = x if px == "*" else int(px)
                ny = y if py == "*" else int(py)
                if layer == "M2" and x is not None and (nx, ny) != (x, y):
                    boxes.append((min(x, nx) - half, min(y, ny) - half, max(x, nx) + half, max(y, ny) + half))
                x, y = nx, ny
            elif r0 and layer == "M2":
                boxes.append((x + int(r0), y + int(r1), x + int(r2), y + int(r3)))
            elif word and word in via_boxes and x is not None:
                for bx0, by0, bx1, by1 in via_boxes[word]:
                    boxes.append((x + bx0, y + by0, x + bx1, y + by1))
    return boxes


def read_def(path):
    """Units, core rows and placed components of a DEF."""
    rows = []
    components = []
    units = None
    section = None
    text = open(path).read()
    for match in re.finditer(r"UNITS DISTANCE MICRONS (\d+)", text):
        units = int(match.group(1))
    if not units:
        cannot_run("%s has no UNITS" % path)
    for match in re.finditer(r"^ROW (\S+) (\S+) (\d+) (\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        name, site, x, y, orient, count, _, step, _ = match.groups()
        rows.append({"x": int(x), "y": int(y), "orient": orient, "count": int(count), "step": int(step)})
    body = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for entry in body.split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components.append((name, master, int(x), int(y), orient))
    if not rows or not components:
        cannot_run("%s has no rows or no placed components" % path)
    return units, rows, components


def read_registers(path):
    registers = []
    header = None
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if header is None:
            header = fields
            continue
        row = dict(zip(header, fields))
        for key in ("x", "y", "setup", "hold"):
            row[key] = float(row[key])
        registers.append(row)
    if not registers:
        cannot_run("no registers in " + path)
    return registers


class Sites:
    """Free sites of every row once fill is taken out, in sites from each row's origin."""

    def __init__(self, units, rows, components, masters, m2_boxes):
        self.units = units
        self.masters = masters
        self.journal = None
        self.m2 = {}
        for box in m2_boxes:
            for band in range(box[1] // 270, box[3] // 270 + 1):
                for bucket in range(box[0] // 1000, box[2] // 1000 + 1):
                    self.m2.setdefault((band, bucket), []).append(box)
        self.rows = sorted(rows, key=lambda row: (row["y"], row["x"]))
        self.row_ys = [row["y"] / units for row in self.rows]
        self.macros = []
        taken = [[] for _ in self.rows]
        by_y = {}
        for index, row in enumerate(self.rows):
            by_y.setdefault(row["y"], []).append(index)
        for name, master, x, y, orient in components:
            if master.startswith("FILLER"):
                continue
            if master not in masters:
                cannot_run("no LEF for master %s" % master)
            width = round(masters[master][0] * units)
            height = round(masters[master][1] * units)
            if height > 300:
                if orient in ("N", "FN", "S", "FS"):
                    self.macros.append((name, x, y, x + width, y + height))
                else:
                    self.macros.append((name, x, y, x + height, y + width))
                continue
            for index in by_y.get(y, []):
                row = self.rows[index]
                if row["x"] <= x < row["x"] + row["count"] * row["step"]:
                    first = (x - row["x"]) // row["step"]
                    taken[index].append((first, first + -(-width // row["step"])))
        self.free = []
        for index, row in enumerate(self.rows):
            gaps = []
            position = 0
            for first, last in sorted(taken[index]):
                if first > position:
                    gaps.append([position, first, position > 0, True])
                position = max(position, last)
            if position < row["count"]:
                gaps.append([position, row["count"], position > 0, False])
            self.free.append(gaps)

    def trial(self, x, y, cell_masters, limit, edge=None):
        """Places for cells of these masters near (x, y), all or none; returns (spots, undo) or None."""
        saved = self.journal = {}
        spots = []
        for master in cell_masters:
            spot = self.place(x, y, master, limit, edge)
            if spot is None:
                self.journal = None
                self.undo(saved)
                return None
            spots.append(spot)
        self.journal = None
        return spots, saved

    def undo(self, saved):
        for index, gaps in saved.items():
            self.free[index] = gaps

    def block(self, x, y, width):
        """Take a spot out of the free sites, as held wiring over it shuts in the pins of a cell there."""
        for index, row in enumerate(self.rows):
            if row["y"] != y or not row["x"] <= x < row["x"] + row["count"] * row["step"]:
                continue
            first = (x - row["x"]) // row["step"]
            last = first + -(-round(width * self.units) // row["step"])
            gaps = []
            for gap in self.free[index]:
                if gap[1] <= first or gap[0] >= last:
                    gaps.append(gap)
                    continue
                if gap[0] < first:
                    gaps.append([gap[0], first, gap[2], True])
                if gap[1] > last:
                    gaps.append([last, gap[1], True, gap[3]])
            self.free[index] = sorted(gaps)
            return True
        return False

    def um(self, value):
        return value / self.units

    def in_macro(self, x, y, halo):
        return any(x0 / self.units - halo <= x <= x1 / self.units + halo and y0 / self.units - halo <= y <= y1 / self.units + halo
                   for _, x0, y0, x1, y1 in self.macros)

    def free_width(self, x, y, radius):
        total = 0.0
        for index, row in enumerate(self.rows):
            row_y = self.um(row["y"]) + 0.135
            if abs(row_y - y) > radius:
                continue
            step = self.um(row["step"])
            low = (x - radius - self.um(row["x"])) / step
            high = (x + radius - self.um(row["x"])) / step
            for first, last, _, _ in self.free[index]:
                total += max(0.0, min(last, high) - max(first, low)) * step
        return total

    def m2_clear(self, master, x, y, orient):
        """True where no held M2 comes within M2_CLEARANCE of the master's own M2 at this spot."""
        width, height = self.masters[master][0], self.masters[master][1]
        for x0, y0, x1, y1 in self.masters[master][3]:
            if orient == "FS":
                y0, y1 = height - y1, height - y0
            box = (x + round(x0 * self.units) - M2_CLEARANCE, y + round(y0 * self.units) - M2_CLEARANCE,
                   x + round(x1 * self.units) + M2_CLEARANCE, y + round(y1 * self.units) + M2_CLEARANCE)
            for band in range(box[1] // 270, box[3] // 270 + 1):
                for bucket in range(box[0] // 1000, box[2] // 1000 + 1):
                    for held in self.m2.get((band, bucket), ()):
                        if held[0] < box[2] and box[0] < held[2] and held[1] < box[3] and box[1] < held[3]:
                            return False
        return True

    def place(self, x, y, master, limit, edge=None):
        """Take the free sites nearest (x, y) for a cell of this width; returns (x, y, orient) in DEF units.

        A spare keeps EDGE_SITES from every start cell, whose held wiring can otherwise shut in its
        pins, and may abut another spare, whose wires are routed with its own."""
        best = None
        width = self.masters[master][0]
        edge = EDGE_SITES if edge is None else edge
        first_row = bisect.bisect_left(self.row_ys, y - limit - 0.135)
        last_row = bisect.bisect_right(self.row_ys, y + limit - 0.135)
        for index in range(first_row, last_row):
            row = self.rows[index]
            row_y = self.row_ys[index] + 0.135
            if abs(row_y - y) > limit:
                continue
            step = self.um(row["step"])
            origin = self.um(row["x"])
            sites = -(-round(width * self.units) // row["step"])
            for gap in self.free[index]:
                low = gap[0] + (edge if gap[2] else 0)
                high = gap[1] - (edge if gap[3] else 0)
                if high - low < sites or origin + high * step < x - limit or origin + low * step > x + limit:
                    continue
                # Sites whose cell centre comes nearest x inside the gap, first clear of held M2
                ideal = min(max(round((x - origin - width / 2) / step), low), high - sites)
                for offset in range(2 * SEARCH_SITES + 1):
                    first = ideal + (offset + 1) // 2 * (1 if offset % 2 else -1)
                    if not low <= first <= high - sites:
                        if ideal + (offset + 2) // 2 > high - sites and ideal - (offset + 2) // 2 < low:
                            break
                        continue
                    distance = abs(origin + (first + sites / 2) * step - x) + abs(row_y - y)
                    if distance > limit + step or (best is not None and distance >= best[0]):
                        if abs(first - ideal) > 1:
                            break
                        continue
                    if distance <= limit and self.m2_clear(master, row["x"] + first * row["step"], row["y"], row["orient"]):
                        best = (distance, index, gap, first, sites)
                        break
        if best is None:
            return None
        distance, index, gap, first, sites = best
        row = self.rows[index]
        if self.journal is not None and index not in self.journal:
            self.journal[index] = [list(entry) for entry in self.free[index]]
        self.free[index].remove(gap)
        if first > gap[0]:
            self.free[index].append([gap[0], first, gap[2], False])
        if first + sites < gap[1]:
            self.free[index].append([first + sites, gap[1], False, gap[3]])
        self.free[index].sort()
        return row["x"] + first * row["step"], row["y"], row["orient"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--listing", required=True)
    parser.add_argument("--avoid", help="spots where routing found a spare's pins shut in: name, master, x, y")
    # The stage's make file calls the planner with a fixed command line, so a build with a budget
    # sets it in the environment instead.
    parser.add_argument("--area-budget", default=os.environ.get("SPARES_AREA_BUDGET"),
                        help="area the spares may take in um2; SLVT clusters go, fewest registers first, until they fit")
    args = parser.parse_args()
    if args.area_budget is not None:
        try:
            args.area_budget = float(args.area_budget)
        except ValueError:
            cannot_run("area budget '%s' is not a number of um2" % args.area_budget)
    try:
        masters, vias = read_lefs(args.lef)
        units, rows, components = read_def(args.def_path)
        m2_boxes = read_m2(open(args.def_path).read(), units, vias)
        registers = read_registers(args.registers)
    except (OSError, ValueError) as error:
        cannot_run(str(error))
    for mix in MIXES.values():
        for _, master, _ in mix:
            if master not in masters:
                cannot_run("no LEF for spare master " + master)
    # Clusters are planned on the free sites alone. Spots that routing found unusable only move cells
    # within their cluster afterwards, so the clusters and the count stay those of the plan.
    sites = Sites(units, rows, components, masters, m2_boxes)
    avoided_spots = []
    if args.avoid:
        for line in open(args.avoid):
            fields = line.split()
            if len(fields) != 4 or fields[1] not in masters:
                cannot_run("unparsed line in %s: %s" % (args.avoid, line.strip()))
            avoided_spots.append((fields[0], int(fields[2]), int(fields[3]), masters[fields[1]][0]))
    avoided = len(avoided_spots)
    core_x0 = min(sites.um(row["x"]) for row in rows)
    core_y0 = min(sites.um(row["y"]) for row in rows)
    core_x1 = max(sites.um(row["x"] + row["count"] * row["step"]) for row in rows)
    core_y1 = max(sites.um(row["y"]) + 0.27 for row in rows)
    report = []
    problems = []

    names = {}

    def cluster_name(x, y):
        return "c%02d_%02d" % (int((x - core_x0) // NAME_STEP), int((y - core_y0) // NAME_STEP))

    def entries_of(kind):
        entries = []
        for function, master, count in MIXES[kind]:
            for number in range(1, count + 1):
                entries.append((function, number, master))
        return sorted(entries, key=lambda entry: -masters[entry[2]][0])

    offsets = sorted(((dx * 0.5, dy * 0.5) for dx in range(-int(MOVE_LIMIT * 2), int(MOVE_LIMIT * 2) + 1)
                      for dy in range(-int(MOVE_LIMIT * 2), int(MOVE_LIMIT * 2) + 1)
                      if abs(dx) + abs(dy) <= MOVE_LIMIT * 2), key=lambda o: (abs(o[0]) + abs(o[1]), o))

    def settle(x, y, kind, extra=None):
        """Place a cluster at its grid point, or at the nearest point within MOVE_LIMIT where all its
        cells find free sites within CELL_SPREAD. Returns the cluster, or None."""
        entries = entries_of(kind)
        for dx, dy in offsets:
            px, py = x + dx, y + dy
            if not (core_x0 + 1 <= px <= core_x1 - 1 and core_y0 + 1 <= py <= core_y1 - 1) or sites.in_macro(px, py, 1.0):
                continue
            if kind == "full" and any(c0 - 1 <= px <= c1 + 1 and bottom <= py <= top
                                         for c0, c1, bottom, top, _, _ in channels):
                continue
            name = cluster_name(px, py)
            if name in names:
                continue
            placed = sites.trial(px, py, [master for _, _, master in entries],
                                 CHANNEL_CELL_SPREAD if kind == "channel" else CELL_SPREAD,
                                 CHANNEL_EDGE_SITES if kind == "channel" else EDGE_SITES)
            if placed is None:
                continue
            cluster = {"kind": kind, "grid": (x, y), "x": px, "y": py, "moved": abs(dx) + abs(dy), "name": name}
            cluster.update(extra or {})
            names[name] = cluster
            for (function, number, master), spot in zip(entries, placed[0]):
                cells.append({"name": "spare_%s_%s%d" % (name, function, number), "master": master,
                              "function": function, "cluster": name, "kind": kind,
                              "x": spot[0], "y": spot[1], "orient": spot[2]})
            clusters.append(cluster)
            return cluster
        return None

    # Channels between RAMs: gaps of more than CHANNEL_MIN_WIDTH between macros that share a row band
    macros = sorted(sites.macros, key=lambda macro: macro[1])
    channels = []
    for left, right in zip(macros, macros[1:]):
        gap = sites.um(right[1] - left[3])
        if gap < CHANNEL_MIN_WIDTH:
            continue
        bottom = sites.um(max(left[2], right[2]))
        top = sites.um(min(left[4], right[4]))
        channels.append((sites.um(left[3]), sites.um(right[1]), bottom, top, left[0], right[0]))

    # Channel clusters above each soft-blocked mouth, up the channel until its registers are in reach
    clusters = []
    cells = []
    for c0, c1, bottom, top, left, right in channels:
        inside = [r for r in registers if c0 <= r["x"] <= c1 and bottom <= r["y"] <= top]
        y = bottom + 6.0 + 3.0
        while True:
            cluster = settle((c0 + c1) / 2, y, "channel")
            if not cluster:
                problems.append("no room for a channel cluster at y %.1f between %s and %s" % (y, left, right))
                break
            reach = REACH - REACH_KEPT - (c1 - c0) / 2
            beyond = [r["y"] for r in inside if r["y"] > cluster["y"] + reach]
            if not beyond:
                break
            y = min(cluster["y"] + 2 * reach, max(beyond) - reach + 1.0)

    # Full clusters: a staggered grid, whose points lie FULL_STEP apart along each diagonal, so that
    # no place is further than FULL_STEP (Manhattan) from a point
    row_index = 0
    y = core_y0 + FULL_STEP / 2
    while y < core_y1 + FULL_STEP / 2:
        x = core_x0 + (FULL_STEP / 2 if row_index % 2 == 0 else FULL_STEP * 3 / 2)
        while x < core_x1 + FULL_STEP:
            gx, gy = min(x, core_x1 - 2), min(y, core_y1 - 2)
            if not any(c0 <= gx <= c1 and bottom <= gy <= top for c0, c1, bottom, top, _, _ in channels):
                settle(gx, gy, "full")
            x += 2 * FULL_STEP
        y += FULL_STEP
        row_index += 1

    # Every start register within REACH of a full or channel cluster; a register out of reach gets a
    # full cluster of its own near it
    def nearest(register, kinds):
        return min(abs(c["x"] - register["x"]) + abs(c["y"] - register["y"]) for c in clusters
                   if c["kind"] in kinds)

    added = 0
    for register in registers:
        if nearest(register, ("full", "channel")) > REACH - REACH_KEPT:
            if settle(register["x"], register["y"], "full", {"added": True}):
                added += 1

    # SLVT clusters on a 10 um grid over the three units
    slvt_points = {}
    slvt_skipped = []
    for register in registers:
        for prefix in SLVT_UNITS:
            if register["name"].startswith(prefix):
                key = (int((register["x"] - core_x0) // SLVT_STEP), int((register["y"] - core_y0) // SLVT_STEP))
                slvt_points.setdefault(key, {}).setdefault(prefix, 0)
                slvt_points[key][prefix] += 1
    for key in sorted(slvt_points):
        counts = slvt_points[key]
        if max(counts.values()) < SLVT_MIN_REGISTERS:
            continue
        unit = max(counts, key=counts.get)
        if not settle(core_x0 + (key[0] + 0.5) * SLVT_STEP, core_y0 + (key[1] + 0.5) * SLVT_STEP, "slvt",
                      {"unit": SLVT_UNITS[unit], "registers": counts[unit]}):
            slvt_skipped.append("%.1f %.1f" % (core_x0 + (key[0] + 0.5) * SLVT_STEP, core_y0 + (key[1] + 0.5) * SLVT_STEP))

    # Area budget. Full and channel clusters stay, since the reach rule needs them, and SLVT clusters
    # go, fewest registers first. The kept ones stay where the whole plan put them.
    mix_area = {kind: sum(masters[master][0] * masters[master][1] * count for _, master, count in MIXES[kind])
                for kind in MIXES}
    dropped = []
    if args.area_budget is not None:
        planned_area = sum(mix_area[cluster["kind"]] for cluster in clusters)
        for cluster in sorted((c for c in clusters if c["kind"] == "slvt"), key=lambda c: (c["registers"], c["name"])):
            if planned_area <= args.area_budget:
                break
            dropped.append(cluster["name"])
            planned_area -= mix_area["slvt"]
        if planned_area > args.area_budget:
            problems.append("spare area %.1f um2 over the budget of %.1f um2 with every SLVT cluster dropped" % (
                planned_area, args.area_budget))
        clusters = [cluster for cluster in clusters if cluster["name"] not in dropped]
        cells = [cell for cell in cells if cell["cluster"] not in dropped]

    # Cells again, away from the avoided spots, each cluster at its planned point
    if avoided_spots:
        sites = Sites(units, rows, components, masters, m2_boxes)
        for name, x, y, width in avoided_spots:
            if not sites.block(x, y, width):
                cannot_run("no row under the avoided spot of %s" % name)
        cells = []
        for cluster in clusters:
            entries = entries_of(cluster["kind"])
            channel = cluster["kind"] == "channel"
            spread = CHANNEL_CELL_SPREAD if channel else CELL_SPREAD
            edge = CHANNEL_EDGE_SITES if channel else EDGE_SITES
            placed = None
            for extra in (0.0, 0.5, 1.0, 1.5):
                placed = sites.trial(cluster["x"], cluster["y"], [master for _, _, master in entries],
                                     spread + extra, edge)
                if placed:
                    break
            if placed is None:
                problems.append("cluster %s has no room left beside the avoided spots" % cluster["name"])
                continue
            for (function, number, master), spot in zip(entries, placed[0]):
                cells.append({"name": "spare_%s_%s%d" % (cluster["name"], function, number), "master": master,
                              "function": function, "cluster": cluster["name"], "kind": cluster["kind"],
                              "x": spot[0], "y": spot[1], "orient": spot[2]})

    # Coverage, after every move
    worst = max(nearest(register, ("full", "channel")) for register in registers)
    far = [r["name"] for r in registers if nearest(r, ("full", "channel")) > REACH - REACH_KEPT]
    if far:
        problems.append("%d registers beyond %.1f um of a full or channel cluster, such as %s" %
                        (len(far), REACH - REACH_KEPT, far[0]))

    # Input ties
    inputs = []
    for cell in cells:
        if cell["function"] in ("tielo", "tiehi"):
            continue
        tie = "tiehi" if cell["function"] in HIGH_TIED else "tielo"
        for pin in masters[cell["master"]][2]:
            if pin in JOINED_PINS:
                continue
            inputs.append((cell["name"], pin, "spare_%s_%s_net" % (cell["cluster"], tie)))

    # Clock leaves and scan enables of the spare flops. A flop takes the nearest clk leaf whose
    # registers keep the margins, at most FLOPS_PER_LEAF to a leaf, and the scan enable net of the
    # nearest scan flop.
    leaves = {}
    for register in registers:
        if register["root"] != "clk":
            continue
        leaf = leaves.setdefault(register["clock_net"], {"setup": 1e9, "hold": 1e9, "sinks": [], "gate": register["gate"]})
        leaf["setup"] = min(leaf["setup"], register["setup"])
        leaf["hold"] = min(leaf["hold"], register["hold"])
        leaf["sinks"].append((register["x"], register["y"]))
    eligible = {name: leaf for name, leaf in leaves.items()
                if leaf["setup"] >= LEAF_SETUP_MARGIN and leaf["hold"] >= LEAF_HOLD_MARGIN}
    load = {}
    joins = []
    scan_flops = [r for r in registers if r["scan_enable_net"] != "-"]
    for cell in cells:
        if cell["function"] != "flop":
            continue
        x = sites.um(cell["x"]) + masters[cell["master"]][0] / 2
        y = sites.um(cell["y"]) + 0.135
        choices = sorted((min(abs(sx - x) + abs(sy - y) for sx, sy in leaf["sinks"])
                          + (GATED_DETOUR if leaf["gate"] != "-" else 0.0), name)
                         for name, leaf in eligible.items() if load.get(name, 0) < FLOPS_PER_LEAF)
        if not choices:
            problems.append("no clk leaf left for %s" % cell["name"])
            continue
        distance, leaf = choices[0]
        if eligible[leaf]["gate"] != "-":
            distance -= GATED_DETOUR
        load[leaf] = load.get(leaf, 0) + 1
        enable = min(scan_flops, key=lambda r: abs(r["x"] - x) + abs(r["y"] - y))
        joins.append((cell["name"], leaf, enable["scan_enable_net"], distance))
        cell["gate"] = eligible[leaf]["gate"]

    # Plan for the stage
    with open(args.plan, "w") as handle:
        handle.write("# generated-by: eco/spares/plan.py from release 1.1's final DEF and its register survey\n")
        handle.write("set spare_cells {\n")
        for cell in cells:
            handle.write("    {%s %s %s %s %d %d %s}\n" % (cell["name"], cell["master"], cell["function"], cell["cluster"],
                                                        cell["x"], cell["y"], cell["orient"]))
        handle.write("}\nset spare_ties {\n")
        for name, pin, net in inputs:
            handle.write("    {%s %s %s}\n" % (name, pin, net))
        handle.write("}\nset spare_joins {\n")
        for name, leaf, enable, _ in joins:
            handle.write("    {%s %s %s %s}\n" % (name, leaf, enable, eligible[leaf]["gate"]))
        handle.write("}\nset spare_kinds {\n")
        for cluster in sorted(clusters, key=lambda c: c["name"]):
            handle.write("    %s %s\n" % (cluster["name"], cluster["kind"]))
        handle.write("}\n")
    with open(args.listing, "w") as handle:
        handle.write("# Planned spare clusters, written by eco/spares/plan.py. Places in um.\n")
        handle.write("cluster\tkind\tx\ty\tgrid_x\tgrid_y\tmoved\tunit\n")
        for cluster in sorted(clusters, key=lambda c: c["name"]):
            handle.write("%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.1f\t%s\n" % (
                cluster["name"], cluster["kind"], cluster["x"], cluster["y"], cluster["grid"][0], cluster["grid"][1],
                cluster["moved"], cluster.get("unit", "-")))

    # Figures
    placed = sum(1 for _, master, _, _, _ in components if not master.startswith(("FILLER", "TAPCELL")))
    by_kind = {kind: [c for c in clusters if c["kind"] == kind] for kind in MIXES}
    report.append("start cells (without fill and taps) %d, registers %d" % (placed, len(registers)))
    report.append("spots avoided, where held wiring shut in a spare's pins %d" % avoided)
    report.append("channels %d, full step %.1f um, SLVT step %.1f um" % (len(channels), FULL_STEP, SLVT_STEP))
    for kind in MIXES:
        report.append("%s clusters %d, moved %d (most %.1f um)" % (
            kind, len(by_kind[kind]), sum(1 for c in by_kind[kind] if c["moved"]),
            max([c["moved"] for c in by_kind[kind]] or [0])))
    report.append("full clusters added for registers out of reach %d" % added)
    report.append("SLVT grid points without room for a cluster within %.1f um %d: %s" % (
        MOVE_LIMIT, len(slvt_skipped), ", ".join(slvt_skipped) or "none"))
    for unit in SLVT_UNITS.values():
        report.append("SLVT clusters over the %s %d" % (unit, sum(1 for c in by_kind["slvt"] if c.get("unit") == unit)))
    if args.area_budget is not None:
        areas = {kind: mix_area[kind] * len(by_kind[kind]) for kind in MIXES}
        report.append("area budget %.1f um2, spare area %.1f um2 (full %.1f, channel %.1f, slvt %.1f)" % (
            args.area_budget, sum(areas.values()), areas["full"], areas["channel"], areas["slvt"]))
        report.append("SLVT clusters dropped for the budget %d of %d, kept ones with %s or more registers of their unit" % (
            len(dropped), len(dropped) + len(by_kind["slvt"]),
            min([c["registers"] for c in by_kind["slvt"]] or ["-"])))
    functions = {}
    for cell in cells:
        key = (cell["function"], cell["master"])
        functions[key] = functions.get(key, 0) + 1
    for (function, master), count in sorted(functions.items()):
        report.append("cells %-6s %-22s %d" % (function, master, count))
    ties = sum(1 for cell in cells if cell["function"] in ("tielo", "tiehi"))
    report.append("spare cells %d (%.2f%% of the start cells), of them ties %d, flops %d" % (
        len(cells), 100.0 * len(cells) / placed, ties, len(joins)))
    report.append("furthest register from a full or channel cluster %.2f um" % worst)
    joined_leaves = sorted(set(leaf for _, leaf, _, _ in joins))
    joined_enables = sorted(set(enable for _, _, enable, _ in joins))
    report.append("clk leaves %d, with margins %d, joined %d (most %d spare flops), furthest join %.1f um" % (
        len(leaves), len(eligible), len(joined_leaves), max(load.values() or [0]),
        max([d for _, _, _, d in joins] or [0])))
    report.append("spare flops on leaves behind a clock gate %d" % sum(1 for c in cells if c.get("gate", "-") != "-"))
    report.append("scan enable nets joined %d" % len(joined_enables))
    report.append("new nets %d, joined nets %d, planned nets to route %d" % (
        2 * len(clusters), len(joined_leaves) + len(joined_enables), 2 * len(clusters) + len(joined_leaves) + len(joined_enables)))
    for leaf in joined_leaves:
        report.append("leaf %s gate %s setup %.1f ps hold %.1f ps spare flops %d" % (
            leaf, eligible[leaf]["gate"], eligible[leaf]["setup"], eligible[leaf]["hold"], load[leaf]))
    for problem in problems:
        report.append("FAIL " + problem)
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(line for line in report if not line.startswith("leaf ")))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
