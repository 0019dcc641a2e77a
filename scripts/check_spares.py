#!/usr/bin/env python3
"""Spare cells of the final layout against the stage's listing and the spare plan."""
import argparse
import importlib.util
import os
import re
import sys
import traceback
from collections import Counter

# Channel clusters spread along their channel, whose gaps between the RAM pin registers are short.
SPREAD = 6.0
PLACE_TOLERANCE = 0.01
FLOP = re.compile(r"(SDF[HL]x|DFF[HL]|DFFASR|ASYNC_DFF)")
BUFFER = re.compile(r"(BUFx|HB\dxp|CKBUF)")
INVERTER = re.compile(r"(INVx|INVxp|CKINV)")
CLOCK_GATE = re.compile(r"ICGx")
TIE = re.compile(r"TIE(HI|LO)x")
TIE_FUNCTIONS = ("tielo", "tiehi")
LISTING_COLUMNS = ["name", "master", "function", "cluster", "kind", "x", "y", "inputs", "dont_touch", "leaf", "gate"]
CLUSTER_COLUMNS = ["cluster", "kind", "x", "y", "grid_x", "grid_y", "moved", "unit"]
CLOCK_PORT = "clk"
SCAN_ENABLE_PORT = "scan_en"
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class CannotRun(Exception):
    pass


def kit_lefs():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise CannotRun("FLOW_HOME is not set and no --lef was given")
    folder = os.path.join(home, "platforms", "asap7", "lef")
    return [os.path.join(folder, name) for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                                                   "fakeram_256x64.lef", "fakeregfile_128x64.lef")]


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"width": 0.0, "height": 0.0, "inputs": [], "outputs": []}
            elif name and words[0] == "SIZE":
                masters[name]["width"] = float(words[1])
                masters[name]["height"] = float(words[3])
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                if words[1] == "INPUT":
                    masters[name]["inputs"].append(pin)
                elif words[1] == "OUTPUT":
                    masters[name]["outputs"].append(pin)
            elif name and pin and words[:2] == ["END", pin]:
                pin = None
    if not masters:
        raise CannotRun("no macros in " + " ".join(paths))
    return masters


def section(text, keyword, path):
    start = text.find("\n%s " % keyword)
    end = text.find("\nEND %s" % keyword)
    if start < 0 or end < start:
        raise CannotRun("%s has no %s section" % (path, keyword))
    header_end = text.index(";", start)
    return text[header_end + 1:end]


def plain(name):
    return name.replace("\\", "")


class Layout:
    """Cells, nets and ports of a DEF, with places as cell centres in um."""

    def __init__(self, path, masters):
        text = open(path).read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if not units:
            raise CannotRun("%s has no UNITS DISTANCE MICRONS" % path)
        units = float(units.group(1))

        # Components
        self.cells = {}
        for statement in section(text, "COMPONENTS", path).split(";"):
            words = statement.split(None, 3)
            if not words:
                continue
            if len(words) < 3 or words[0] != "-":
                raise CannotRun("unparsed component in %s: %s" % (path, statement.strip()[:80]))
            name, master = plain(words[1]), words[2]
            if master not in masters:
                raise CannotRun("unknown master %s of %s" % (master, name))
            place = PLACEMENT.search(statement)
            if not place:
                raise CannotRun("%s is not placed in %s" % (name, path))
            size = masters[master]
            width, height = size["width"], size["height"]
            if place.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            self.cells[name] = (master, int(place.group(1)) / units + width / 2, int(place.group(2)) / units + height / 2)

        # Ports
        self.port_directions = {}
        for statement in section(text, "PINS", path).split(";"):
            match = re.match(r"\s*-\s+(\S+).*?\+\s+DIRECTION\s+(\S+)", statement, re.S)
            if match:
                self.port_directions[plain(match.group(1))] = match.group(2)

        # Connections, from each net's text ahead of its first option
        self.nets = {}
        self.pins = {}
        for statement in section(text, "NETS", path).split(";"):
            head = statement.split("+", 1)[0]
            words = head.split(None, 2)
            if not words:
                continue
            if len(words) < 2 or words[0] != "-":
                raise CannotRun("unparsed net in %s: %s" % (path, statement.strip()[:80]))
            net = plain(words[1])
            connections = [(plain(instance), pin) for instance, pin in CONNECTION.findall(head)]
            self.nets[net] = connections
            for instance, pin in connections:
                if instance != "PIN":
                    self.pins.setdefault(instance, {})[pin] = net
        del text

        # Drivers and loads
        self.drivers = {}
        self.loads = {}
        for net, connections in self.nets.items():
            drivers = []
            loads = []
            for instance, pin in connections:
                if instance == "PIN":
                    (drivers if self.port_directions.get(pin) == "INPUT" else loads).append((instance, pin))
                elif instance not in self.cells:
                    raise CannotRun("net %s connects %s, which is not a component" % (net, instance))
                elif pin in masters[self.cells[instance][0]]["outputs"]:
                    drivers.append((instance, pin))
                else:
                    loads.append((instance, pin))
            self.drivers[net] = drivers
            self.loads[net] = loads

    def net(self, instance, pin):
        return self.pins.get(instance, {}).get(pin)

    def driver_cell(self, net):
        drivers = self.drivers.get(net, [])
        return drivers[0][0] if len(drivers) == 1 else None

    def trace(self, net, gates):
        """Port behind a net through buffers, inverters and (when allowed) clock gates. Returns the port,
        the clock gates passed, the number of inversions and the reason when no port is reached."""
        passed = []
        inversions = 0
        seen = set()
        while net is not None:
            if net in seen:
                return None, passed, inversions, "a loop at %s" % net
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, passed, inversions, "net %s has %d drivers" % (net, len(drivers))
            instance, pin = drivers[0]
            if instance == "PIN":
                return pin, passed, inversions, ""
            master = self.cells[instance][0]
            if pin == "Y" and BUFFER.match(master):
                net = self.net(instance, "A")
            elif pin == "Y" and INVERTER.match(master):
                inversions += 1
                net = self.net(instance, "A")
            elif pin == "GCLK" and gates and CLOCK_GATE.match(master):
                passed.append(instance)
                net = self.net(instance, "CLK")
            else:
                return None, passed, inversions, "net %s is driven by %s (%s)" % (net, instance, master)
        return None, passed, inversions, "an open input on the way"


def read_table(path, columns, optional=()):
    """Rows of a tab-separated table whose header is columns, or columns and then the optional ones."""
    rows = []
    header = None
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if header is None:
            if fields != columns and fields != columns + list(optional):
                raise CannotRun("%s:%d: header is not %s" % (path, number, " ".join(columns)))
            header = fields
            continue
        if len(fields) != len(header):
            raise CannotRun("%s:%d: %d fields, not %d" % (path, number, len(fields), len(header)))
        row = dict(zip(header, fields))
        try:
            row["x"] = float(row["x"])
            row["y"] = float(row["y"])
        except ValueError:
            raise CannotRun("%s:%d: unparsed place" % (path, number))
        rows.append(row)
    if header is None:
        raise CannotRun("%s has no header row" % path)
    return rows


def load_plan(path):
    if not os.path.isfile(path):
        raise CannotRun("no spare plan at " + path)
    # The planner's folder is part of the source tree, so no bytecode goes there.
    sys.dont_write_bytecode = True
    spec = importlib.util.spec_from_file_location("spare_plan", path)
    plan = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(plan)
    for table in ("FULL", "CHANNEL", "SLVT", "HIGH_TIED", "REACH", "SLVT_UNITS"):
        if not hasattr(plan, table):
            raise CannotRun("the spare plan %s has no %s" % (path, table))
    return plan


def spare_like(layout, masters, skipped):
    """Cells outside the listing with every input on a tie and every output open."""
    tie_nets = set(net for net, drivers in layout.drivers.items()
                   if len(drivers) == 1 and drivers[0][0] != "PIN" and TIE.match(layout.cells[drivers[0][0]][0]))
    found = []
    for name, (master, _, _) in layout.cells.items():
        inputs = masters[master]["inputs"]
        if name in skipped or not inputs:
            continue
        pins = layout.pins.get(name, {})
        if not all(pins.get(pin) in tie_nets for pin in inputs):
            continue
        if all(not layout.loads.get(pins.get(pin), []) for pin in masters[master]["outputs"]):
            found.append(name)
    return sorted(found)


def check(args):
    masters = read_lefs(args.lef or kit_lefs())
    layout = Layout(args.def_path, masters)
    lines = []
    details = []
    failures = []

    def fail(rule, message):
        failures.append("FAIL %s %s" % (rule, message))

    def start_registers(listed):
        return sorted(name for name, (master, _, _) in layout.cells.items() if FLOP.match(master) and name not in listed)

    # Release without spares
    if not args.spares or args.spares == "none":
        named = sorted(name for name in layout.cells if name.startswith("spare_"))
        for name in named:
            fail("layout", "%s is a spare_ instance, and this layout has no spare listing" % name)
        like = spare_like(layout, masters, set())
        for name in like:
            fail("layout", "%s (%s) is an unlisted spare-like cell: every input on a tie, every output open" % (
                name, layout.cells[name][0]))
        lines.extend(failures)
        lines.append("check_spares: no spares in %s, %d start registers, %d spare_ instances, %d spare-like cells: %s" % (
            args.def_path, len(start_registers(set())), len(named), len(like), "FAIL" if failures else "pass"))
        return lines, details, bool(failures)

    plan = load_plan(args.plan)
    mixes = {"full": plan.FULL, "channel": plan.CHANNEL, "slvt": plan.SLVT}
    # A listing after a fix marks each used spare with what it does there.
    listing = read_table(args.spares, LISTING_COLUMNS, ("use",))
    if not args.clusters:
        raise CannotRun("a spare listing needs the plan's clusters (--clusters)")
    planned = {row["cluster"]: row for row in read_table(args.clusters, CLUSTER_COLUMNS)}
    for row in planned.values():
        if row["kind"] not in mixes:
            raise CannotRun("cluster %s has an unknown kind %s" % (row["cluster"], row["kind"]))
    for row in listing:
        if row["master"] not in masters:
            raise CannotRun("unknown master %s of %s" % (row["master"], row["name"]))

    # Listing rows
    spares = {}
    for row in listing:
        name = row["name"]
        if name in spares:
            fail("listing", "%s is listed twice" % name)
            continue
        spares[name] = row
        stem = "spare_%s_%s" % (row["cluster"], row["function"])
        if not (name.startswith(stem) and name[len(stem):].isdigit()):
            fail("listing", "%s does not name its cluster %s and function %s" % (name, row["cluster"], row["function"]))
        if row["dont_touch"] != "1":
            fail("listing", "%s has dont_touch %s, not 1" % (name, row["dont_touch"]))
        if row["cluster"] in planned and row["kind"] != planned[row["cluster"]]["kind"]:
            fail("listing", "%s is listed as %s, its cluster %s is planned %s" % (
                name, row["kind"], row["cluster"], planned[row["cluster"]]["kind"]))

    # Listing against the layout
    present = {}
    for name, row in sorted(spares.items()):
        if name not in layout.cells:
            fail("layout", "%s is listed but not in the layout" % name)
            continue
        master, x, y = layout.cells[name]
        if master != row["master"]:
            fail("layout", "%s is %s in the layout, listed %s" % (name, master, row["master"]))
        if abs(x - row["x"]) > PLACE_TOLERANCE or abs(y - row["y"]) > PLACE_TOLERANCE:
            fail("layout", "%s is at %.3f %.3f in the layout, listed at %.3f %.3f" % (name, x, y, row["x"], row["y"]))
        for entry in filter(None, row["inputs"].split(",")):
            pin, _, net = entry.partition("=")
            if layout.net(name, pin) != net:
                fail("layout", "%s %s is on %s in the layout, listed on %s" % (name, pin, layout.net(name, pin), net))
        present[name] = row
    for name in sorted(layout.cells):
        if name.startswith("spare_") and name not in spares:
            fail("layout", "%s is a spare_ instance that the listing leaves out" % name)
    for name in spare_like(layout, masters, set(spares)):
        fail("layout", "%s (%s) is an unlisted spare-like cell: every input on a tie, every output open" % (
            name, layout.cells[name][0]))

    # Clusters and their mixes
    members = {}
    for name, row in present.items():
        members.setdefault(row["cluster"], []).append(name)
    listed_clusters = set(row["cluster"] for row in spares.values())
    for cluster in sorted(set(planned) - set(members)):
        fail("clusters", "planned %s cluster %s is missing from the layout" % (planned[cluster]["kind"], cluster))
    for cluster in sorted(listed_clusters - set(planned)):
        fail("clusters", "%s is not a planned cluster" % cluster)
    for cluster in sorted(set(members) & set(planned)):
        kind = planned[cluster]["kind"]
        have = Counter((present[name]["function"], present[name]["master"]) for name in members[cluster])
        want = Counter({(function, master): count for function, master, count in mixes[kind]})
        for function, master in sorted(set(have) | set(want)):
            if have[(function, master)] != want[(function, master)]:
                fail("mix", "%s (%s): %s %s %d of %d" % (cluster, kind, function, master, have[(function, master)],
                                                         want[(function, master)]))

    # Spread around each cluster's centre
    centres = {}
    widest = (0.0, "-", "-")
    for cluster, names in sorted(members.items()):
        places = [layout.cells[name][1:] for name in names]
        centre = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
        centres[cluster] = centre
        for name in names:
            distance = abs(layout.cells[name][1] - centre[0]) + abs(layout.cells[name][2] - centre[1])
            if distance > widest[0]:
                widest = (distance, cluster, name)
            if distance > SPREAD:
                fail("spread", "%s is %.2f um from the centre of %s (%.2f, %.2f), over %.1f um" % (
                    name, distance, cluster, centre[0], centre[1], SPREAD))

    # Start registers in reach of a full or channel cluster
    serving = [(cluster, centre) for cluster, centre in centres.items()
               if cluster in planned and planned[cluster]["kind"] in ("full", "channel")]
    registers = start_registers(set(spares))
    far = []
    furthest = (0.0, "-", "-")
    for register in registers:
        _, x, y = layout.cells[register]
        distance, cluster = min(((abs(x - cx) + abs(y - cy), cluster) for cluster, (cx, cy) in serving),
                                default=(float("inf"), "-"))
        if distance > furthest[0]:
            furthest = (distance, register, cluster)
        if distance > plan.REACH:
            far.append((distance, register, cluster))
    if far:
        far.sort(reverse=True)
        fail("reach", "%d start registers beyond %.1f um of a full or channel cluster, furthest %s at %.2f um from %s" % (
            len(far), plan.REACH, far[0][1], far[0][0], far[0][2]))
        details.extend("beyond reach: %s at %.3f %.3f, %.2f um from %s" % (
            register, layout.cells[register][1], layout.cells[register][2], distance, cluster) for distance, register, cluster in far)

    # Ties of each cluster
    tie_nets = {}
    for name, row in present.items():
        if row["function"] not in TIE_FUNCTIONS:
            continue
        outputs = [layout.net(name, pin) for pin in masters[row["master"]]["outputs"]]
        net = outputs[0] if outputs else None
        if net is None:
            fail("ties", "%s has no output net" % name)
            continue
        if name == "spare_%s_%s1" % (row["cluster"], row["function"]):
            tie_nets[(row["cluster"], row["function"])] = net
        for instance, pin in layout.loads[net]:
            if instance not in present or present[instance]["cluster"] != row["cluster"] \
                    or present[instance]["function"] in TIE_FUNCTIONS:
                fail("ties", "%s drives %s %s, which is not a spare of %s" % (name, instance, pin, row["cluster"]))
    any_tie = set(tie_nets.values())

    # Spare inputs and outputs
    used = []
    for name, row in sorted(present.items()):
        function = row["function"]
        if function in TIE_FUNCTIONS:
            continue
        master = masters[row["master"]]
        tie = "tiehi" if function in plan.HIGH_TIED else "tielo"
        own = tie_nets.get((row["cluster"], tie))
        loads = [(instance, pin) for output in master["outputs"] for instance, pin in layout.loads.get(layout.net(name, output), [])]
        joined = getattr(plan, "JOINED_PINS", {"SE", "CLK"}) if function == "flop" else set()
        tied = [pin for pin in master["inputs"] if pin not in joined]
        open_inputs = [pin for pin in master["inputs"] if layout.net(name, pin) is None]
        if open_inputs:
            fail("inputs", "%s has open inputs %s" % (name, " ".join(open_inputs)))
            continue
        off = [pin for pin in tied if own is None or layout.net(name, pin) != own]
        if function == "flop":
            if off or loads:
                used.append(name)
        elif loads and any(layout.net(name, pin) not in any_tie for pin in tied):
            used.append(name)
        elif loads:
            instance, pin = loads[0]
            fail("load", "%s drives %s %s (%d load%s) while its inputs are on ties" % (
                name, instance, pin, len(loads), "" if len(loads) == 1 else "s"))
        elif off:
            pin = off[0]
            fail("inputs", "%s input %s is on %s, not on the %s of %s" % (
                name, pin, layout.net(name, pin), tie.upper(), row["cluster"]))

        # Clock and scan enable of a spare flop
        if function != "flop":
            continue
        clock = layout.net(name, "CLK")
        port, gates, _, reason = layout.trace(clock, True)
        if port != CLOCK_PORT:
            fail("clock", "%s CLK on %s does not trace back to %s: %s" % (name, clock, CLOCK_PORT, reason or "port " + str(port)))
        if clock != row["leaf"]:
            fail("clock", "%s CLK is on %s, listed leaf %s" % (name, clock, row["leaf"]))
        if gates != ([] if row["gate"] == "-" else [row["gate"]]):
            fail("clock", "%s has clock gates %s, listed %s" % (name, " ".join(gates) or "-", row["gate"]))
        enable = layout.net(name, "SE")
        port, _, inversions, reason = layout.trace(enable, False)
        if port != SCAN_ENABLE_PORT:
            fail("enable", "%s SE on %s does not trace back to %s: %s" % (
                name, enable, SCAN_ENABLE_PORT, reason or "port " + str(port)))
        elif inversions % 2:
            fail("enable", "%s SE on %s is %s inverted" % (name, enable, SCAN_ENABLE_PORT))

    # Used spares against the listing's marks
    marked = sorted(name for name, row in present.items() if row.get("use", "-") != "-")
    if any("use" in row for row in present.values()):
        for name in sorted(set(used) - set(marked)):
            fail("use", "%s is used in the layout but not marked in the listing" % name)
        for name in sorted(set(marked) - set(used)):
            fail("use", "%s is marked %s in the listing but not used in the layout" % (name, present[name]["use"]))

    # Functions by region
    units = list(plan.SLVT_UNITS.values())
    regions = ["full", "channel"] + ["slvt %s" % unit for unit in units]
    counts = Counter()
    for name, row in present.items():
        cluster = planned.get(row["cluster"])
        if cluster is None:
            continue
        region = cluster["kind"] if cluster["kind"] != "slvt" else "slvt %s" % cluster["unit"]
        counts[(row["function"], region)] += 1
    functions = []
    for kind in ("full", "channel", "slvt"):
        functions.extend(function for function, _, _ in mixes[kind] if function not in functions)
    widths = [max(len(region), 5) + 2 for region in regions]
    lines.append("function" + "".join(region.rjust(width) for region, width in zip(regions, widths)) + "total".rjust(7))
    for function in functions + ["cells"]:
        row = [sum(counts[(name, region)] for name in (functions if function == "cells" else [function])) for region in regions]
        lines.append(function.ljust(8) + "".join(str(count).rjust(width) for count, width in zip(row, widths))
                     + str(sum(row)).rjust(7))

    for name in used:
        lines.append("used spare: %s%s" % (name, " (%s)" % present[name]["use"] if "use" in present[name] else ""))
    lines.extend(failures)
    kinds = Counter(planned[cluster]["kind"] for cluster in members if cluster in planned)
    lines.append("check_spares: %d spares in %d clusters (%d full, %d channel, %d slvt), furthest register %.2f um (%s), "
                 "widest cluster %.2f um (%s), %d used: %s" % (
                     len(present), len(members), kinds["full"], kinds["channel"], kinds["slvt"], furthest[0], furthest[1],
                     widest[0], widest[1], len(used), "FAIL" if failures else "pass"))
    return lines, details, bool(failures)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final layout")
    parser.add_argument("--spares", help="the stage's spare listing; none or empty for a layout without spares")
    parser.add_argument("--clusters", help="the plan's clusters")
    parser.add_argument("--plan", default="eco/spares/plan.py", help="the spare planner, for its tables")
    parser.add_argument("--lef", action="append", help="cell LEFs; the kit's LVT, SLVT and RAM LEFs by default")
    parser.add_argument("--out", help="folder for the report")
    args = parser.parse_args()
    try:
        lines, details, failed = check(args)
    except (CannotRun, OSError) as error:
        print("check_spares: cannot run: %s" % error)
        return 2

    # A crash must never read as a failed check
    except Exception:
        traceback.print_exc()
        print("check_spares: cannot run: the check crashed")
        return 2
    print("\n".join(lines))
    if args.out:
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "report.txt"), "w") as handle:
            handle.write("\n".join(lines[:-1] + details + lines[-1:]) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
