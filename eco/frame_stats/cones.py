#!/usr/bin/env python3
"""Functional ECO plan: the fan-in cones that differ between two synthesized netlists.

Usage: cones.py --before SYNTH.v --after SYNTH.v --layout FINAL.v --lef CELLS.lef ... --liberty CELLS.lib ...
                --plan OUT.tcl --report OUT.txt

Synthesis of the patched RTL maps much of the unchanged logic anew, so the cones are compared by
function, not by structure. Both netlists are simulated on the same random words at their leaves
(register and macro outputs and ports, which keep their names), and every register input and output
port whose word differs, and every new register, gets its fan-in cone brought over. A difference
that only a rare input shows (an address decode, say) can leave the words equal, so the registers
whose next state the patch changes are named as well, and brought over where their cone differs in
structure. A gate
of a cone is not copied where the release netlist has the same structure down to the leaves at a net
whose driver is still in the routed layout, and whose word in the layout is the same: that net is
taken from the layout instead. Neither test is a proof: the equivalence check of the result is.
Exit 0 with a plan, 1 when the plan can't be made, 2 when an input can't be read.
"""
import argparse
import collections
import fnmatch
import gzip
import hashlib
import random
import re
import sys

ECO_PREFIX = "fs_"

# Random words at the leaves. A wide word tells apart decodes of ten address bits and more.
WIDTH = 8192
MASK = (1 << WIDTH) - 1


def cannot_run(message):
    print("cones: cannot run: " + message)
    sys.exit(2)


def fail(message):
    print("cones: FAIL " + message)
    sys.exit(1)


def read_lef_directions(paths):
    """Cell pins as {cell: {pin: direction}}."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
                cells[cell] = {}
            elif words[0] == "PIN" and cell:
                pin = words[1]
            elif words[0] == "DIRECTION" and cell and pin:
                cells[cell][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == cell:
                cell = None
    if not cells:
        cannot_run("no cells in the LEF files")
    return cells


def read_liberty_functions(paths):
    """Output functions as {cell: {pin: python expression}}."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    text = match.group(1)
                    if re.search(r"[^\w\s!*+^()]", text):
                        cannot_run("unread function of %s/%s: %s" % (cell, pin, text))
                    text = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
                    functions[cell][pin] = text
    if not functions:
        cannot_run("no cells in the Liberty files")
    return functions


def leaf_word(key):
    return random.Random(hashlib.sha256(key.encode()).digest()).getrandbits(WIDTH)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_connection(text):
    """A connection as a list of nets, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            cannot_run("unread concatenation: " + text[:80])
        return [plain(part) for part in text[1:-1].split(",")]
    return [plain(text)]


def read_netlist(path, directions):
    """One flat module: instances {name: (cell, {pin: net})}, ports {name: direction}, and the
    assign statements as {target: source}."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+[^;]*;(.*?)\bendmodule", text, flags=re.S)
    if len(modules) != 1:
        cannot_run("%s holds %d modules, not one flat top" % (path, len(modules)))
    instances = {}
    ports = {}
    assigns = {}
    pin_pattern = re.compile(r"\.(\\\S+|\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    for statement in modules[0].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first in ("input", "output", "inout"):
            match = re.match(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, flags=re.S)
            names = [plain(name) for name in match.group(5).split(",")]
            for name in names:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports["%s[%d]" % (name, bit)] = first
                else:
                    ports[name] = first
            continue
        if first in ("wire", "reg", "supply0", "supply1"):
            continue
        if first == "assign":
            match = re.match(r"assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)$", statement)
            if not match:
                cannot_run("unread assign in %s: %s" % (path, statement[:80]))
            assigns[plain(match.group(1))] = plain(match.group(2))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            cannot_run("unread statement in %s: %s" % (path, statement[:80]))
        cell = match.group(1)
        if cell not in directions:
            cannot_run("cell %s of %s is in no LEF" % (cell, path))
        pins = {}
        for pin, connection in pin_pattern.findall(match.group(3)):
            pin = plain(pin)
            nets = split_connection(connection)
            if len(nets) == 1 and pin in directions[cell]:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    pins["%s[%d]" % (pin, index)] = net
        for pin in pins:
            if pin not in directions[cell]:
                cannot_run("pin %s of %s is not in the LEF of %s" % (pin, plain(match.group(2)), cell))
        instances[plain(match.group(2))] = (cell, pins)
    return instances, ports, assigns


SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake)")
TIE = re.compile(r"^TIE")


class Netlist:
    def __init__(self, path, directions, functions=None):
        self.instances, self.ports, self.assigns = read_netlist(path, directions)
        self.directions = directions
        self.functions = functions
        self.words = {}
        self.hashes = {}
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.directions[cell][pin] == "OUTPUT":
                    self.driver[net] = (name, pin)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        self.hashes = {}

    def resolve(self, net):
        seen = 0
        while net in self.assigns and net not in self.driver:
            net = self.assigns[net]
            seen += 1
            if seen > 100:
                cannot_run("assign loop at " + net)
        return net

    def is_leaf(self, instance):
        return instance == "port" or bool(SEQUENTIAL.match(self.instances[instance][0])) \
            or bool(TIE.match(self.instances[instance][0]))

    def net_hash(self, net):
        """Structural hash of the logic that drives a net, down to the leaves."""
        net = self.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.hashes:
                stack.pop()
                continue
            if current not in self.driver:
                cannot_run("net %s has no driver" % current)
            instance, pin = self.driver[current]
            if self.is_leaf(instance):
                cell = "port" if instance == "port" else self.instances[instance][0]
                if TIE.match(cell):
                    self.hashes[current] = "tie:" + cell[:5]
                else:
                    self.hashes[current] = "leaf:%s:%s" % (instance, pin)
                stack.pop()
                continue
            cell, pins = self.instances[instance]
            inputs = sorted((p, self.resolve(n)) for p, n in pins.items() if self.directions[cell][p] != "OUTPUT")
            missing = [n for p, n in inputs if n not in self.hashes]
            if missing:
                stack.extend(missing)
                if len(stack) > 200000:
                    cannot_run("combinational loop near " + current)
                continue
            function = re.sub(r"x\w+_ASAP7_75t_\w+$", "", cell)
            body = "%s:%s|%s" % (function, pin, ";".join("%s=%s" % (p, self.hashes[n]) for p, n in inputs))
            self.hashes[current] = hashlib.sha1(body.encode()).hexdigest()
            stack.pop()
        return self.hashes[net]

    def net_word(self, net):
        """Simulated word of a net, from the random words at the leaves."""
        net = self.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.words:
                stack.pop()
                continue
            if current not in self.driver:
                cannot_run("net %s has no driver" % current)
            instance, pin = self.driver[current]
            if instance == "port":
                self.words[current] = leaf_word("port:" + pin)
                stack.pop()
                continue
            cell, pins = self.instances[instance]
            if TIE.match(cell):
                self.words[current] = MASK if cell.startswith("TIEHI") else 0
                stack.pop()
                continue
            if self.is_leaf(instance):
                self.words[current] = leaf_word("leaf:%s:%s" % (instance, pin))
                stack.pop()
                continue
            function = self.functions.get(cell, {}).get(pin)
            if function is None:
                cannot_run("no function for %s/%s" % (cell, pin))
            inputs = {p: self.resolve(n) for p, n in pins.items() if self.directions[cell][p] != "OUTPUT"}
            missing = [n for n in inputs.values() if n not in self.words]
            if missing:
                stack.extend(missing)
                if len(stack) > 200000:
                    cannot_run("combinational loop near " + current)
                continue
            values = {p: self.words[n] for p, n in inputs.items()}
            self.words[current] = eval(function, {"__builtins__": {}}, values) & MASK
            stack.pop()
        return self.words[net]

    def endpoints(self):
        """Register, clock gate and macro inputs, and output ports, with the net at each."""
        points = {}
        for name, (cell, pins) in self.instances.items():
            if not SEQUENTIAL.match(cell):
                continue
            for pin, net in pins.items():
                if self.directions[cell][pin] != "OUTPUT":
                    points[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[("port", port)] = port
        return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--changed", required=True, help="file of the registers that the patch changes, as patterns")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    functions = read_liberty_functions(args.liberty)
    before = Netlist(args.before, directions, functions)
    after = Netlist(args.after, directions, functions)
    layout = Netlist(args.layout, directions, functions)

    # Endpoints whose cone differs
    named = [line.split()[0] for line in open(args.changed) if line.strip() and not line.startswith("#")]
    unmatched = [pattern for pattern in named if not any(fnmatch.fnmatchcase(name, pattern) for name in after.instances)]
    if unmatched:
        fail("changed register pattern %s matches nothing" % unmatched[0])
    before_points = before.endpoints()
    after_points = after.endpoints()
    changed = []
    for point, net in sorted(after_points.items()):
        if point[1] in ("CLK", "clk") or (point[0] != "port" and after.instances[point[0]][0].startswith("ICG")
                                          and point[1] == "CLK"):
            continue
        if point not in before_points:
            changed.append(point)
        elif after.net_word(net) != before.net_word(before_points[point]):
            changed.append(point)
        elif any(fnmatch.fnmatchcase(point[0], pattern) for pattern in named) \
                and after.net_hash(net) != before.net_hash(before_points[point]):
            changed.append(point)
    removed = sorted(point for point in before_points if point not in after_points)
    if removed:
        fail("the patch removes %d endpoints, first %s" % (len(removed), removed[0]))

    # Nets of the release netlist by structure, where their driver is still in the layout
    twins = {}
    for net, (instance, pin) in before.driver.items():
        if instance == "port" or before.is_leaf(instance):
            continue
        if instance in layout.instances and pin in layout.instances[instance][1]:
            twins.setdefault(before.net_hash(net), (instance, pin))

    # New registers and the clock of each
    new_registers = sorted(name for name, (cell, pins) in after.instances.items()
                           if SEQUENTIAL.match(cell) and name not in layout.instances)
    for name in new_registers:
        cell = after.instances[name][0]
        if not cell.startswith("DFFHQN"):
            fail("new register %s is a %s, which the scan swap does not take" % (name, cell))

    # Cones to bring over, from each changed endpoint down to the leaves or to a twin
    copied = {}
    references = {}
    moved_twins = []

    def reference(net):
        net = after.resolve(net)
        if net in references:
            return references[net]
        instance, pin = after.driver.get(net, (None, None))
        if instance is None:
            fail("net %s of the patched netlist has no driver" % net)
        if instance == "port":
            ref = ("port", pin)
        elif after.is_leaf(instance):
            cell = after.instances[instance][0]
            if TIE.match(cell):
                ref = ("tie", "TIEHI" if cell.startswith("TIEHI") else "TIELO")
            elif instance in layout.instances:
                ref = ("old", instance, pin)
            elif instance in new_registers:
                ref = ("new", ECO_PREFIX + "n_" + re.sub(r"\W", "_", instance))
            else:
                fail("leaf %s is neither in the layout nor a new register" % instance)
        else:
            # Repair in the layout can move a net's function to another gate (an inverter pair split
            # across a rebuffered net, say), so a twin must also show the same word in the layout.
            twin = twins.get(after.net_hash(net))
            if twin and layout.net_word(layout.instances[twin[0]][1][twin[1]]) != after.net_word(net):
                twin = None
                moved_twins.append(net)
            if twin:
                ref = ("old",) + twin
            else:
                ref = ("new", ECO_PREFIX + "n_" + re.sub(r"\W", "_", net).strip("_"))
                copied[instance] = True
        references[net] = ref
        return ref

    work = collections.deque()
    for point in changed:
        if point[0] == "port":
            work.append(after.resolve(point[1]))
        else:
            work.append(after.resolve(after_points[point]))
    for name in new_registers:
        for pin, net in after.instances[name][1].items():
            if directions[after.instances[name][0]][pin] != "OUTPUT":
                work.append(after.resolve(net))
    seen = set()
    while work:
        net = work.popleft()
        if net in seen:
            continue
        seen.add(net)
        ref = reference(net)
        if ref[0] != "new" or net not in after.driver:
            continue
        instance, pin = after.driver[net]
        if instance in new_registers:
            continue
        cell, pins = after.instances[instance]
        for p, n in pins.items():
            if directions[cell][p] != "OUTPUT":
                work.append(after.resolve(n))

    # The plan, as Tcl lists
    lines = ["# ECO plan generated by eco/frame_stats/cones.py; do not edit"]
    lines.append("set eco_new_registers {")
    for name in new_registers:
        cell = after.instances[name][0]
        lines.append("    {%s %s}" % (name, cell))
    lines.append("}")
    lines.append("set eco_gates {")
    for instance in sorted(copied):
        lines.append("    {%s%s %s}" % (ECO_PREFIX, instance.strip("_"), after.instances[instance][0]))
    lines.append("}")

    def tcl_ref(ref):
        return "{" + " ".join(ref) + "}"

    lines.append("# instance pin reference")
    lines.append("set eco_connections {")
    for instance in sorted(copied):
        cell, pins = after.instances[instance]
        for pin, net in sorted(pins.items()):
            lines.append("    {%s%s %s %s}" % (ECO_PREFIX, instance.strip("_"), pin, tcl_ref(reference(net))))
    for name in new_registers:
        cell, pins = after.instances[name]
        for pin, net in sorted(pins.items()):
            lines.append("    {{%s} %s %s}" % (name, pin, tcl_ref(reference(net))))
    lines.append("}")
    lines.append("set eco_rewired {")
    rewired = 0
    for point in changed:
        if point[0] == "port":
            lines.append("    {port %s %s}" % (point[1], tcl_ref(reference(point[1]))))
            rewired += 1
        elif point[0] not in new_registers:
            lines.append("    {{%s} %s %s}" % (point[0], point[1], tcl_ref(reference(after_points[point]))))
            rewired += 1
    lines.append("}")
    open(args.plan, "w").write("\n".join(lines) + "\n")

    # Start gates that the rewiring leaves without loads, as the stage's sweep will find them
    loads = collections.Counter()
    for name, (cell, pins) in layout.instances.items():
        for pin, net in pins.items():
            if directions[cell][pin] != "OUTPUT":
                loads[layout.resolve(net)] += 1
    for port, direction in layout.ports.items():
        if direction == "output":
            loads[layout.resolve(port)] += 1
    dead = [layout.resolve(layout.instances[point[0]][1][point[1]]) for point in changed
            if point[0] != "port" and point[0] not in new_registers]
    swept = set()
    while dead:
        net = dead.pop()
        loads[net] -= 1
        if loads[net] > 0 or net not in layout.driver:
            continue
        instance = layout.driver[net][0]
        if instance == "port" or instance in swept:
            continue
        cell, pins = layout.instances[instance]
        if SEQUENTIAL.match(cell):
            continue
        swept.add(instance)
        dead.extend(layout.resolve(n) for p, n in pins.items() if directions[cell][p] != "OUTPUT")
    ties = sum(1 for ref in references.values() if ref[0] == "tie")

    clocks = collections.Counter()
    for name in new_registers:
        clocks[tcl_ref(reference(after.instances[name][1]["CLK"]))] += 1
    report = [
        "cells before %d, after %d" % (len(before.instances), len(after.instances)),
        "endpoints changed %d (of %d), new registers %d, existing endpoints rewired %d" % (
            len(changed), len(after_points), len(new_registers), rewired),
        "gates copied %d, nets taken from the layout %d, twins refused because the layout's gate differs %d" % (
            len(copied), sum(1 for ref in references.values() if ref[0] == "old" and not ref[1] in new_registers),
            len(moved_twins)),
    ]
    report.append("estimate: cells added %d (gates, flops and ties), start cells removed %d" % (
        len(copied) + len(new_registers) + ties, len(swept)))
    for ref, count in clocks.most_common():
        report.append("new registers clocked by %s: %d" % (ref, count))
    for point in changed:
        if point[0] not in new_registers:
            report.append("rewired %s %s" % point)
    open(args.report, "w").write("\n".join(report) + "\n")
    print("\n".join(report[:5]))


if __name__ == "__main__":
    main()
