#!/usr/bin/env python3
"""Hold the final layout and its LEF abstract to the targets that sign-off does not measure.

Usage: check_targets.py FINAL.def ABSTRACT.lef SYNTHESIZED.v
Exit 0 when every target is met, 1 when one is missed, 2 when the check can't run.
"""
import re
import sys

SLVT_SHARE_MAX = 0.32
OFFSET_TOLERANCE_UM = 0.001
EDGE_TOLERANCE_UM = 0.1
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
MACROS = ("fakeram", "fakeregfile")
OUTPUT_PINS = {"Y", "GCLK", "QN", "Q", "H", "L", "CON", "SN"}


def cannot_run(message):
    print("check_targets: cannot run: " + message)
    sys.exit(2)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components as name -> master, and each net's connections, from a placed or routed DEF."""
    components = {}
    nets = {}
    section = None
    statement = ""
    for line in open(path):
        text = line.strip()
        words = text.split()
        if not words or text.startswith("#"):
            continue
        if section is None:
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue
        if words[:2] == ["END", section]:
            section = None
            continue
        statement += " " + text
        if not text.endswith(";"):
            continue
        item, statement = statement.strip(), ""
        if not item.startswith("- "):
            cannot_run("unread %s line: %s" % (section, item[:80]))
        name = unescape(item.split()[1])
        if section == "COMPONENTS":
            components[name] = item.split()[2]
        else:
            # Connections come before the first property, so routing points are never read as pins.
            head = item.split(" + ", 1)[0]
            nets[name] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", head)]
    if not components or not nets:
        cannot_run("no components or nets in " + path)
    return components, nets


def read_lef_pins(path):
    """Die size and the centre of each signal pin of the macro tce."""
    size = None
    pins = {}
    pin = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if words[:1] == ["SIZE"] and size is None:
            size = (float(words[1]), float(words[3]))
        elif words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["USE"] and pin and words[1] in ("POWER", "GROUND"):
            pin = None
        elif words[:1] == ["RECT"] and pin and pin not in pins:
            x0, y0, x1, y1 = (float(w) for w in words[1:5])
            pins[pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
            pin = None
    if size is None or not pins:
        cannot_run("no macro size or pins in " + path)
    return size, pins


def main():
    if len(sys.argv) != 4:
        cannot_run("usage: check_targets.py FINAL.def ABSTRACT.lef SYNTHESIZED.v")
    components, nets = read_def(sys.argv[1])
    size, pins = read_lef_pins(sys.argv[2])
    synthesized_gates = set(unescape(name) for name in re.findall(r"^\s*ICG\w+\s+(\S+)", open(sys.argv[3]).read(), re.M))
    results = []

    def check(name, passed, figure):
        results.append(bool(passed))
        print("%-4s %-26s %s" % ("PASS" if passed else "FAIL", name, figure))

    # Vt mix
    cells = [master for master in components.values() if not master.startswith(PHYSICAL_ONLY + MACROS)]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    unknown = sorted({m for m in cells if not m.endswith(("_L", "_SL"))})
    if unknown:
        cannot_run("cells of no known flavour: " + " ".join(unknown[:5]))
    share = slvt / len(cells)
    check("SLVT share", share <= SLVT_SHARE_MAX, "%.1f%% of %d cells, at most %.0f%%" % (100 * share, len(cells),
                                                                                     100 * SLVT_SHARE_MAX))

    # Clock gating: each flop's clock traced back through buffers and gates to its port
    drivers = {}
    inputs = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = inst
            inputs[(inst, pin)] = net
    gates_above = {}

    def gates_on(net, depth=0):
        if net in gates_above:
            return gates_above[net]
        if depth > 64:
            cannot_run("clock path through %s is too deep" % net)
        inst = drivers.get(net)
        if inst is None:
            found = () if any(i == "PIN" for i, _ in nets.get(net, [])) else None
        else:
            master = components[inst]
            if master.startswith("ICG"):
                above = gates_on(inputs.get((inst, "CLK")), depth + 1)
                found = None if above is None else (inst,) + above
            elif re.match(r"(BUF|HB|INV|CKINV)", master):
                found = gates_on(inputs.get((inst, "A")), depth + 1)
            else:
                cannot_run("clock net %s is driven by %s (%s)" % (net, inst, master))
        gates_above[net] = found
        return found

    flops = [name for name, master in components.items() if re.match(r"(SDF|DFF)", master)]
    by_gate = {}
    unclocked = []
    stacked = []
    for flop in flops:
        gates = gates_on(inputs.get((flop, "CLK")))
        if gates is None:
            unclocked.append(flop)
        elif len(gates) > 1:
            stacked.append(flop)
        by_gate.setdefault(gates[0] if gates else "", []).append(flop)
    layout_gates = {name for name, master in components.items() if master.startswith("ICG")}
    check("flops clocked from a port", not unclocked, "%d of %d" % (len(flops) - len(unclocked), len(flops))
          + (", not " + unclocked[0] if unclocked else ""))
    check("one gating level", not stacked, "%d flops below two or more gates" % len(stacked))
    lost = sorted(synthesized_gates - layout_gates)
    check("gates kept", synthesized_gates and not lost, "%d of %d synthesized gates in the layout"
          % (len(synthesized_gates) - len(lost), len(synthesized_gates)) + (", not " + lost[0] if lost else ""))
    idle = sorted(gate for gate in layout_gates if gate not in by_gate)
    check("gates clock flops", not idle, "%d gates clock no flop" % len(idle) + (": " + idle[0] if idle else ""))
    tied = []
    for gate in sorted(layout_gates):
        enable = inputs.get((gate, "ENA"))
        source = drivers.get(enable)
        if source is None or components[source].startswith("TIE"):
            tied.append(gate)
    check("gate enables driven", not tied, "%d enables open or tied" % len(tied) + (": " + tied[0] if tied else ""))
    gated = len(flops) - len(by_gate.get("", []))
    print("     %d of %d flops gated (%.1f%%) by %d gates" % (gated, len(flops), 100.0 * gated / len(flops), len(layout_gates)))
    for gate in sorted(by_gate, key=lambda g: (g == "", g)):
        print("       %-52s %6d flops" % (gate or "ungated", len(by_gate[gate])))

    # Pin pairs on the abstract: each west pin and its east partner at one offset from the south edge
    width, height = size
    west = {name: p for name, p in pins.items() if name.startswith(("pix_", "hist_", "frame_in"))}
    east = {name: p for name, p in pins.items() if name.startswith(("enc_", "frame_out"))}
    off_edge = sorted([n for n, p in west.items() if abs(p[0]) > EDGE_TOLERANCE_UM]
                      + [n for n, p in east.items() if abs(p[0] - width) > EDGE_TOLERANCE_UM])
    check("abstract pin edges", west and east and not off_edge, "%d west, %d east" % (len(west), len(east))
          + (", off edge: " + " ".join(off_edge[:4]) if off_edge else ""))
    pairs = []
    apart = []
    for name, (x, y) in sorted(west.items()):
        for west_prefix, east_prefix in (("pix_", "enc_"), ("frame_in", "frame_out")):
            if name.startswith(west_prefix):
                partner = east_prefix + name[len(west_prefix):]
                pairs.append(name)
                if partner not in east or abs(east[partner][1] - y) > OFFSET_TOLERANCE_UM:
                    apart.append(name)
    check("abstract pin pairs", pairs and not apart, "%d pairs" % len(pairs)
          + (", apart: " + " ".join(apart[:4]) if apart else ""))

    print("check_targets: %d of %d checks pass" % (sum(results), len(results)))
    return 0 if all(results) else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        cannot_run("%s: %s" % (type(error).__name__, error))
