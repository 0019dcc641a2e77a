#!/usr/bin/env python3
"""Trace every scan chain of a stitched netlist, hold it and its clocks to the chain list, and shift through it.

Usage: check_scan.py --design NETLIST.v|LAYOUT.def --chains scan_chains.txt --out DIR --simulator COMMAND
                     [--spares SPARE_LISTING.tsv]
Exit 0 when every chain passes and every flop is accounted for, 1 when one fails, 2 when the check can't run.
"""
import argparse
import fnmatch
import os
import re
import subprocess
import sys
import time

CHAINS = 16
SCAN_FLOP = re.compile(r"SDF[HL]x\d")
FLOP = re.compile(r"(SDF[HL]|DFF\w*|ASYNC_DFF\w*|DHL|DLL)x\d")
TIE = re.compile(r"TIE(HI|LO)x")
BUFFER = re.compile(r"(BUFx|HB\dxp|CKBUF)")
INVERTER = re.compile(r"(INVx|INVxp|CKINV)")
CLOCK_GATE = re.compile(r"ICGx\d")
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")
SIMULATION_SECONDS = 900
SETTINGS = "flow/settings.tcl"
FAULTS_SHOWN = 20

SPARE_COLUMNS = ["name", "master", "function", "cluster", "kind", "x", "y", "inputs", "dont_touch", "leaf", "gate"]
SPARE_FUNCTIONS = {"inv", "nand2", "nor2", "aoi22", "oai22", "xor2", "xnor2", "buf", "hold", "flop", "tielo", "tiehi"}
SPARE_KINDS = {"full", "channel", "slvt"}

# Netlist written from a DEF by OpenROAD, with the flow's own LEF list
DEF_TO_VERILOG = """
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
write_verilog -remove_cells {FILLER* TAPCELL*} %s
"""


def cannot_run(message):
    print("check_scan: cannot run: " + message)
    sys.exit(2)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances as name -> (cell, {pin: net}), nets joined by assign statements, input and output ports."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+[^;]*;(.*?)\bendmodule", text, flags=re.S)
    if len(modules) != 1:
        cannot_run("%s holds %d modules, not one flat top" % (path, len(modules)))
    body = modules[0]
    instances = {}
    aliases = []
    inputs = set()
    outputs = set()
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]*)\s*\)")
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first in ("input", "output"):
            ports = inputs if first == "input" else outputs
            match = re.match(first + r"\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, flags=re.S)
            for name in match.group(3).split(","):
                name = plain(name.strip())
                if match.group(1) is None:
                    ports.add(name)
                    continue
                low, high = sorted((int(match.group(1)), int(match.group(2))))
                ports.update("%s[%d]" % (name, bit) for bit in range(low, high + 1))
            continue
        if first in ("inout", "wire", "reg", "supply0", "supply1"):
            continue
        if first == "assign":
            match = re.match(r"assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)$", statement)
            if not match:
                cannot_run("unread assign: " + statement[:80])
            aliases.append((plain(match.group(1)), plain(match.group(2))))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            cannot_run("unread statement: " + statement[:80])
        pins = {pin: plain(net) for pin, net in pin_pattern.findall(match.group(3))}
        instances[plain(match.group(2))] = (match.group(1), pins)
    return instances, aliases, inputs, outputs


def read_chain_list(path):
    chains = {}
    header_seen = False
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if not header_seen:
            if fields[:5] != ["chain", "position", "clock", "flop", "inversion"]:
                cannot_run("%s:%d: no header row" % (path, number))
            header_seen = True
            continue
        if len(fields) != 5:
            cannot_run("%s:%d: unread row" % (path, number))
        chain, position, clock, flop, inversion = fields
        rows = chains.setdefault(int(chain), [])
        if int(position) != len(rows):
            cannot_run("%s:%d: position %s out of order" % (path, number, position))
        rows.append((clock, flop, int(inversion)))
    return chains


def read_spares(path):
    """Rows of the layout's spare listing by instance name."""
    if not os.path.exists(path):
        cannot_run("no spare listing " + path)
    spares = {}
    header_seen = False
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        # A listing after a fix adds what each used spare does there.
        if not header_seen:
            if fields != SPARE_COLUMNS and fields != SPARE_COLUMNS + ["use"]:
                cannot_run("%s:%d: no header row" % (path, number))
            header = fields
            header_seen = True
            continue
        if len(fields) != len(header):
            cannot_run("%s:%d: unread row" % (path, number))
        row = dict(zip(header, fields))
        try:
            float(row["x"]), float(row["y"])
        except ValueError:
            cannot_run("%s:%d: unread place %s %s" % (path, number, row["x"], row["y"]))
        inputs = row["inputs"].split(",") if row["inputs"] else []
        if (row["function"] not in SPARE_FUNCTIONS or row["kind"] not in SPARE_KINDS
                or row["dont_touch"] not in ("0", "1")
                or not all(re.fullmatch(r"\w+=\S+", item) for item in inputs)):
            cannot_run("%s:%d: unread row" % (path, number))
        if row["name"] in spares:
            cannot_run("%s:%d: %s listed twice" % (path, number, row["name"]))
        spares[row["name"]] = row
    if not header_seen:
        cannot_run("%s holds no header row" % path)
    return spares


def read_exclusions(path):
    """Patterns of the flops that the flow keeps off scan."""
    if not os.path.exists(path):
        cannot_run("no " + path)
    for line in open(path):
        match = re.match(r"set scan_excluded\s+(.*)$", line.strip())
        if match:
            return match.group(1).strip("{}").split()
    cannot_run("no scan_excluded in " + path)


class Netlist:
    def __init__(self, instances, aliases, inputs, outputs):
        self.instances = instances
        self.inputs = inputs
        self.outputs = outputs
        self.loads = {}
        self.drivers = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                # an open pin is written as an empty connection, which joins nothing
                if not net:
                    continue
                self.loads.setdefault(net, []).append((name, pin))
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
        # An assign makes its left side a load of its right side
        self.assigned = {}
        for left, right in aliases:
            self.loads.setdefault(right, []).append((None, left))
            self.assigned[left] = right
        self.clock_sources = {}

    def source(self, net):
        seen = set()
        while net in self.assigned and net not in seen:
            seen.add(net)
            net = self.assigned[net]
        return net

    def spare_use(self, name):
        """Why a listed spare flop counts as used, or None while it still sits unused with its
        scan and data inputs on ties and its output open."""
        cell, pins = self.instances[name]
        for pin in ("D", "SI"):
            net = self.source(pins.get(pin, ""))
            driver = self.drivers.get(net)
            if not net or driver is None or not TIE.match(self.instances[driver[0]][0]):
                return "%s on %s, not a tie" % (pin, net or "no net")
        output = pins.get("QN", "")
        if output:
            loads = [load for load in self.loads.get(output, []) if load != (name, "QN")]
            if loads or output in self.outputs:
                return "QN drives %s" % ("port " + output if output in self.outputs else
                                         "%s %s" % (loads[0][0] or "assign", loads[0][1]))
        return None

    def clock_port(self, net):
        """Input port that drives a clock net through buffers, inverters and clock gates, and the
        reason when there is none."""
        path = []
        while net not in self.clock_sources:
            if net in path:
                self.clock_sources[net] = (None, "a loop at net %s" % net)
                break
            path.append(net)
            if net in self.inputs:
                self.clock_sources[net] = (net, "")
            elif net in self.assigned:
                net = self.assigned[net]
            elif net in self.drivers:
                name, pin = self.drivers[net]
                cell, pins = self.instances[name]
                if pin == "Y" and (BUFFER.match(cell) or INVERTER.match(cell)) and "A" in pins:
                    net = pins["A"]
                elif pin == "GCLK" and CLOCK_GATE.match(cell) and "CLK" in pins:
                    net = pins["CLK"]
                else:
                    self.clock_sources[net] = (None, "net %s from %s (%s)" % (net, name, cell))
            else:
                self.clock_sources[net] = (None, "net %s with no driver" % net)
        for step in path:
            self.clock_sources[step] = self.clock_sources[net]
        return self.clock_sources[net]

    def next_stops(self, net):
        """Scan inputs and scan_out ports reached from a net through buffers and inverters."""
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out["):
                stops.append(("port", net, parity))
            for name, pin in self.loads.get(net, []):
                if name is None:
                    pending.append((pin, parity))
                    continue
                cell, pins = self.instances[name]
                if pin == "SI" and SCAN_FLOP.match(cell):
                    stops.append(("flop", name, parity))
                elif pin == "A" and "Y" in pins and (BUFFER.match(cell) or INVERTER.match(cell)):
                    pending.append((pins["Y"], parity ^ bool(INVERTER.match(cell))))
                elif pin == "A" and "Y" in pins and name.startswith("scan_out_gate_") and cell.startswith("AND2"):
                    # the scan_mode gate in front of each scan_out passes the chain in shift mode
                    pending.append((pins["Y"], parity))
        return stops

    def trace(self, chain):
        """Flops from scan_in[chain] to scan_out[chain], each with the parity at its SI, and the end."""
        flops = []
        net = "scan_in[%d]" % chain
        parity = 0
        visited = set()
        while True:
            stops = self.next_stops(net)
            if len(stops) != 1:
                where = "scan_in[%d]" % chain if not flops else flops[-1][0]
                return flops, None, "%d scan stops after %s" % (len(stops), where)
            kind, name, step = stops[0]
            parity ^= step
            if kind == "port":
                if name != "scan_out[%d]" % chain:
                    return flops, None, "ends at %s" % name
                return flops, parity, ""
            if name in visited:
                return flops, None, "loops back to %s" % name
            visited.add(name)
            flops.append((name, parity))
            cell, pins = self.instances[name]
            if "QN" not in pins:
                return flops, None, "%s has no QN" % name
            net = pins["QN"]
            parity ^= 1


def simulate(command, netlist, expected, clock, judged, out_dir):
    """One shift pass with only the clock of one domain running, judging the chains of that domain."""
    bench = os.path.abspath("tb/scan_shift_tb.sv")
    mask = sum(1 << chain for chain in judged)
    line = "%s %s %s +expected=%s +clock=%s +chains=%x" % (command, os.path.abspath(netlist), bench,
                                                          os.path.abspath(expected), clock, mask)
    log_path = os.path.join(out_dir, "shift_%s.log" % clock)
    start = time.time()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(line, shell=True, cwd=out_dir, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=SIMULATION_SECONDS).returncode
    except subprocess.TimeoutExpired:
        cannot_run("the shift simulation on %s ran past %d s" % (clock, SIMULATION_SECONDS))
    seconds = time.time() - start
    results = {}
    verdict = None
    for text in open(log_path):
        match = re.match(r"SCAN CHAIN (\d+) clock (\S+) expected (\d+) measured (-?\d+) inversion (\d) "
                         r"mismatches (\d+) first (-?\d+) (pass|FAIL)", text)
        if match:
            if match.group(2) != clock:
                cannot_run("the shift simulation on %s reports chain %s on %s" % (clock, match.group(1), match.group(2)))
            results[int(match.group(1))] = (int(match.group(4)), int(match.group(6)), match.group(8) == "pass")
        elif text.startswith("SCAN SHIFT PASS"):
            verdict = True
        elif "SCAN SHIFT FAIL" in text:
            verdict = False
    if verdict is None or sorted(results) != sorted(judged):
        cannot_run("the shift simulation on %s gave no verdict on chains %s (exit %d, see %s)" % (
            clock, " ".join(map(str, sorted(judged))), status, log_path))
    return results, verdict and status == 0, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--spares")
    args = parser.parse_args()
    for path in (args.design, args.chains, "tb/scan_shift_tb.sv"):
        if not os.path.exists(path):
            cannot_run("no " + path)
    os.makedirs(args.out, exist_ok=True)
    spares = read_spares(args.spares) if args.spares is not None else {}
    excluded = read_exclusions(SETTINGS)

    # Netlist
    netlist = args.design
    if args.design.endswith(".def"):
        netlist = os.path.join(args.out, "stitched.v")
        script = os.path.join(args.out, "def_to_verilog.tcl")
        with open(script, "w") as handle:
            handle.write(DEF_TO_VERILOG % (os.path.abspath(args.design), os.path.abspath(netlist)))
        if "FLOW_HOME" not in os.environ:
            cannot_run("FLOW_HOME is not set, so the kit's LEF can't be found")
        if os.path.exists(netlist):
            os.remove(netlist)
        status = subprocess.run(["openroad", "-no_init", "-exit", script], stdout=open(script + ".log", "w"),
                                stderr=subprocess.STDOUT).returncode
        if status != 0 or not os.path.exists(netlist):
            cannot_run("no netlist from %s (see %s.log)" % (args.design, script))
    design = Netlist(*read_netlist(netlist))
    for name, (cell, pins) in design.instances.items():
        if "CLK" in pins and not (FLOP.match(cell) or CLOCK_GATE.match(cell)):
            cannot_run("%s is a clocked %s, neither a flop nor a clock gate" % (name, cell))
    spare_flops = {name for name, row in spares.items() if row["function"] == "flop"}
    for name in sorted(spare_flops):
        if name not in design.instances:
            cannot_run("the spare listing names %s, which the netlist lacks" % name)
        if design.instances[name][0] != spares[name]["master"] or not FLOP.match(spares[name]["master"]):
            cannot_run("the spare listing has %s as %s, the netlist as %s" % (
                name, spares[name]["master"], design.instances[name][0]))
    listed = read_chain_list(args.chains)
    if sorted(listed) != list(range(CHAINS)):
        cannot_run("the chain list names chains %s, not 0 to %d" % (sorted(listed), CHAINS - 1))

    # Structure against the chain list
    problems = {chain: [] for chain in range(CHAINS)}
    traced = {}
    for chain in range(CHAINS):
        flops, parity, broken = design.trace(chain)
        traced[chain] = (flops, parity)
        rows = listed[chain]
        if broken:
            problems[chain].append(broken)
        elif [name for name, _ in flops] != [row[1] for row in rows]:
            at = next((i for i, (a, b) in enumerate(zip(flops, rows)) if a[0] != b[1]), min(len(flops), len(rows)))
            problems[chain].append("netlist and list part at position %d" % at)
        elif [p for _, p in flops] != [row[2] for row in rows]:
            problems[chain].append("inversions differ from the list")

    # Clock domains. A chain takes the clock of its first row, and every flop of it must be clocked
    # from that port, as its own row must say.
    domains = {}
    ports = {}
    for chain in range(CHAINS):
        rows = listed[chain]
        domain = rows[0][0]
        domains[chain] = domain
        if len({row[0] for row in rows}) != 1:
            problems[chain].append("list crosses clocks " + " ".join(sorted({row[0] for row in rows})))
        strays = []
        for position, (clock, flop, _) in enumerate(rows):
            if flop not in design.instances or "CLK" not in design.instances[flop][1]:
                strays.append("%s at %d has no clock pin in the netlist" % (flop, position))
                continue
            port, reason = design.clock_port(design.instances[flop][1]["CLK"])
            ports[port] = ports.get(port, 0) + 1
            if port is None:
                strays.append("%s at %d reaches no clock port, stops at %s" % (flop, position, reason))
            elif port != domain or port != clock:
                strays.append("%s at %d clocked from %s, listed %s" % (flop, position, port, clock))
        if strays:
            more = " and %d more" % (len(strays) - 1) if len(strays) > 1 else ""
            problems[chain].append("clock domain: %s%s" % (strays[0], more))

    # Every flop on exactly one chain of its own clock, apart from unused spares and the flow's
    # exclusions, which must stay plain flops
    membership = {}
    for chain in range(CHAINS):
        for name, _ in traced[chain][0]:
            membership.setdefault(name, []).append(chain)
    tally = dict.fromkeys(("on", "kept", "unused", "off", "doubled", "crossed", "excluded"), 0)
    faults = []
    for name in sorted(name for name, (cell, _) in design.instances.items() if FLOP.match(cell)):
        cell, pins = design.instances[name]
        chains = membership.get(name, [])
        is_excluded = any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded)
        if is_excluded and SCAN_FLOP.match(cell):
            tally["excluded"] += 1
            faults.append("%s: kept off scan by the flow, but a scan flop (%s)" % (name, cell))
        elif len(chains) > 1:
            tally["doubled"] += 1
            faults.append("%s: on chains %s" % (name, " and ".join(map(str, chains))))
        elif chains:
            port, reason = design.clock_port(pins["CLK"]) if pins.get("CLK") else (None, "no clock pin")
            if port == domains[chains[0]]:
                tally["on"] += 1
            else:
                tally["crossed"] += 1
                faults.append("%s: on chain %d of %s, clocked from %s" % (
                    name, chains[0], domains[chains[0]], port or "no port, " + reason))
        elif is_excluded:
            tally["kept"] += 1
        elif name in spare_flops and design.spare_use(name) is None:
            tally["unused"] += 1
        elif name in spare_flops:
            tally["off"] += 1
            faults.append("%s: used spare off the chains (%s)" % (name, design.spare_use(name)))
        else:
            tally["off"] += 1
            faults.append("%s: off the chains (%s)" % (name, cell))
    with open(os.path.join(args.out, "flop_faults.txt"), "w") as handle:
        handle.writelines(fault + "\n" for fault in faults)

    # Expected lengths and inversions for the bench; a broken chain gets the list's figures
    expected = os.path.join(args.out, "expected.hex")
    with open(expected, "w") as handle:
        for chain in range(CHAINS):
            flops, parity = traced[chain]
            length = len(flops) if parity is not None else len(listed[chain])
            inversion = parity if parity is not None else len(listed[chain]) % 2
            handle.write("%08x\n" % ((inversion << 31) | length))

    # One shift pass a domain, with the other clocks held
    results = {}
    passed = True
    timings = []
    for clock in sorted(set(domains.values())):
        judged = [chain for chain in range(CHAINS) if domains[chain] == clock]
        pass_results, pass_verdict, seconds = simulate(args.simulator, netlist, expected, clock, judged, args.out)
        results.update(pass_results)
        passed = passed and pass_verdict
        timings.append("%s %.1f s" % (clock, seconds))

    print("%5s %-9s %7s %7s %9s %9s %10s  %s" % ("chain", "domain", "length", "listed", "inverted", "measured",
                                                 "mismatches", "result"))
    failures = 0
    for chain in range(CHAINS):
        flops, parity = traced[chain]
        measured, mismatches, shifted = results[chain]
        if not (shifted and measured == len(flops)):
            seen = "scan_out unknown throughout" if measured < 0 else "out after %d cycles" % measured
            problems[chain].append("shift on %s alone: %s, %d mismatches" % (domains[chain], seen, mismatches))
        failures += bool(problems[chain])
        note = "FAIL " + "; ".join(problems[chain]) if problems[chain] else "pass"
        print("%5d %-9s %7d %7d %9s %9d %10d  %s" % (chain, domains[chain], len(flops), len(listed[chain]),
                                                   "-" if parity is None else parity, measured, mismatches, note))
    print("check_scan: chain flops by clock port: %s" % ", ".join(
        "%s %d" % (port or "none", count) for port, count in sorted(ports.items(), key=lambda item: str(item[0]))))
    print("check_scan: %d flops in %d chains, longest %d, shift simulation %s" % (
        sum(len(traced[c][0]) for c in traced), CHAINS, max(len(traced[c][0]) for c in traced), ", ".join(timings)))
    for fault in faults[:FAULTS_SHOWN]:
        print("FAIL flop " + fault)
    if len(faults) > FAULTS_SHOWN:
        print("FAIL flop: %d more in %s" % (len(faults) - FAULTS_SHOWN, os.path.join(args.out, "flop_faults.txt")))
    others = [("on two chains", "doubled"), ("on a chain of another clock", "crossed"),
              ("scan flops among the flow's exclusions", "excluded")]
    print("check_scan: {:,} flops on chains, {:,} kept off scan by the flow's exclusions, {:,} unused spares, "
          "{:,} off the chains".format(tally["on"], tally["kept"], tally["unused"], tally["off"])
          + "".join(", {:,} {}".format(tally[key], text) for text, key in others if tally[key]))
    print("check_scan: %d of %d chains pass" % (CHAINS - failures, CHAINS))
    return 0 if failures == 0 and passed and not faults else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        cannot_run("%s: %s" % (type(error).__name__, error))
