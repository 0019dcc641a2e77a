#!/usr/bin/env python3
"""Trace every scan chain of a stitched netlist, hold it to the chain list, and shift through it.

Usage: check_scan.py --design NETLIST.v|LAYOUT.def --chains scan_chains.txt --out DIR --simulator COMMAND
Exit 0 when every chain passes, 1 when one fails, 2 when the check can't run.
"""
import argparse
import os
import re
import subprocess
import sys
import time

CHAINS = 16
SCAN_FLOP = re.compile(r"SDF[HL]x\d")
BUFFER = re.compile(r"(BUFx|HB\dxp|CKBUF)")
INVERTER = re.compile(r"(INVx|INVxp|CKINV)")
SIMULATION_SECONDS = 900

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
write_verilog %s
"""


def cannot_run(message):
    print("check_scan: cannot run: " + message)
    sys.exit(2)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances as name -> (cell, {pin: net}), and nets joined by assign statements."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+[^;]*;(.*?)\bendmodule", text, flags=re.S)
    if len(modules) != 1:
        cannot_run("%s holds %d modules, not one flat top" % (path, len(modules)))
    body = modules[0]
    instances = {}
    aliases = []
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]*)\s*\)")
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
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
    return instances, aliases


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


class Netlist:
    def __init__(self, instances, aliases):
        self.instances = instances
        self.loads = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((name, pin))
        # An assign makes its left side a load of its right side
        for left, right in aliases:
            self.loads.setdefault(right, []).append((None, left))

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


def simulate(command, netlist, expected, out_dir):
    bench = os.path.abspath("tb/scan_shift_tb.sv")
    line = "%s %s %s +expected=%s" % (command, os.path.abspath(netlist), bench, os.path.abspath(expected))
    log_path = os.path.join(out_dir, "shift.log")
    start = time.time()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(line, shell=True, cwd=out_dir, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=SIMULATION_SECONDS).returncode
    except subprocess.TimeoutExpired:
        cannot_run("the shift simulation ran past %d s" % SIMULATION_SECONDS)
    seconds = time.time() - start
    results = {}
    verdict = None
    for text in open(log_path):
        match = re.match(r"SCAN CHAIN (\d+) expected (\d+) measured (-?\d+) inversion (\d) mismatches (\d+) first (-?\d+) (pass|FAIL)", text)
        if match:
            results[int(match.group(1))] = (int(match.group(3)), int(match.group(5)), match.group(7) == "pass")
        elif text.startswith("SCAN SHIFT PASS"):
            verdict = True
        elif "SCAN SHIFT FAIL" in text:
            verdict = False
    if verdict is None or len(results) != CHAINS:
        cannot_run("the shift simulation gave no verdict (exit %d, see %s)" % (status, log_path))
    return results, verdict and status == 0, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True)
    args = parser.parse_args()
    for path in (args.design, args.chains, "tb/scan_shift_tb.sv"):
        if not os.path.exists(path):
            cannot_run("no " + path)
    os.makedirs(args.out, exist_ok=True)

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
    listed = read_chain_list(args.chains)
    if sorted(listed) != list(range(CHAINS)):
        cannot_run("the chain list names chains %s, not 0 to %d" % (sorted(listed), CHAINS - 1))

    # Structure against the chain list
    problems = {}
    traced = {}
    for chain in range(CHAINS):
        flops, parity, broken = design.trace(chain)
        traced[chain] = (flops, parity)
        rows = listed[chain]
        if broken:
            problems[chain] = broken
        elif [name for name, _ in flops] != [row[1] for row in rows]:
            at = next((i for i, (a, b) in enumerate(zip(flops, rows)) if a[0] != b[1]), min(len(flops), len(rows)))
            problems[chain] = "netlist and list part at position %d" % at
        elif [p for _, p in flops] != [row[2] for row in rows]:
            problems[chain] = "inversions differ from the list"
        elif len({row[0] for row in rows}) != 1:
            problems[chain] = "crosses clocks " + " ".join(sorted({row[0] for row in rows}))

    # Expected lengths and inversions for the bench; a broken chain gets the list's figures
    expected = os.path.join(args.out, "expected.hex")
    with open(expected, "w") as handle:
        for chain in range(CHAINS):
            flops, parity = traced[chain]
            length = len(flops) if parity is not None else len(listed[chain])
            inversion = parity if parity is not None else len(listed[chain]) % 2
            handle.write("%08x\n" % ((inversion << 31) | length))

    results, passed, seconds = simulate(args.simulator, netlist, expected, args.out)

    print("%5s %-9s %7s %7s %9s %9s %10s  %s" % ("chain", "clock", "length", "listed", "inverted", "measured", "mismatches", "result"))
    failures = 0
    for chain in range(CHAINS):
        flops, parity = traced[chain]
        measured, mismatches, shifted = results[chain]
        ok = chain not in problems and shifted and measured == len(flops)
        failures += not ok
        note = "pass" if ok else "FAIL " + problems.get(chain, "shift")
        print("%5d %-9s %7d %7d %9s %9d %10d  %s" % (chain, listed[chain][0][0], len(flops), len(listed[chain]),
                                                   "-" if parity is None else parity, measured, mismatches, note))
    print("check_scan: %d flops in %d chains, longest %d, shift simulation %.0f s" % (
        sum(len(traced[c][0]) for c in traced), CHAINS, max(len(traced[c][0]) for c in traced), seconds))
    print("check_scan: %d of %d chains pass" % (CHAINS - failures, CHAINS))
    return 0 if failures == 0 and passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        cannot_run("%s: %s" % (type(error).__name__, error))
