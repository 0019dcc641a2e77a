#!/usr/bin/env python3
"""Hold the final layout and its LEF abstract to the targets that sign-off does not measure.

Usage: check_targets.py FINAL.def ABSTRACT.lef SYNTHESIZED.v SETTINGS.tcl TECH.lef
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
WEST_PREFIXES = ("pix_", "hist_", "frame_in")
EAST_PREFIXES = ("enc_", "frame_out")
PARTNERS = (("pix_", "enc_"), ("frame_in", "frame_out"))
SIDEBAND = ("frame_in", "frame_out")
# Channel allowance: a fifth of the vertical tracks is left to the parent's straps and to the via
# stacks where each net turns off its pin, and a keep-out lines each macro edge.
TRACK_SHARE = 0.8
EDGE_KEEPOUT_UM = 1.08


def cannot_run(message):
    print("check_targets: cannot run: " + message)
    sys.exit(2)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components as name -> master, each net's connections, the die and the pins of a placed or routed DEF."""
    components = {}
    nets = {}
    pin_items = []
    dbu = None
    die = None
    section = None
    statement = ""
    for line in open(path):
        text = line.strip()
        words = text.split()
        if not words or text.startswith("#"):
            continue
        if section is None:
            if words[0] in ("COMPONENTS", "NETS", "PINS"):
                section = words[0]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = float(words[3])
            elif words[0] == "DIEAREA":
                die = [float(n) for n in re.findall(r"-?\d+", text)]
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
        elif section == "PINS":
            pin_items.append(item)
        else:
            # Connections come before the first property, so routing points are never read as pins.
            head = item.split(" + ", 1)[0]
            nets[name] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", head)]
    if not components or not nets:
        cannot_run("no components or nets in " + path)
    if dbu is None or die is None or len(die) != 4 or die[:2] != [0, 0]:
        cannot_run("no units or no die from the origin in " + path)
    pins = dict(read_def_pin(item, dbu) for item in pin_items)
    if not pins:
        cannot_run("no pins in " + path)
    return components, nets, (die[2] / dbu, die[3] / dbu), pins


def read_def_pin(item, dbu):
    """One pin as name -> net, supply flag and shapes in um, for pins placed without rotation."""
    name = unescape(item.split()[1])
    net = re.search(r"\+ NET (\S+)", item)
    use = re.search(r"\+ USE (\S+)", item)
    if net is None or "POLYGON" in item:
        cannot_run("unread pin: " + item[:80])
    ports = item.split("+ PORT")[1:] if "+ PORT" in item else [item]
    shapes = []
    for port in ports:
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
        if place is None or place.group(3) != "N":
            cannot_run("pin %s is not placed upright" % name)
        x, y = int(place.group(1)), int(place.group(2))
        for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+)[^(]*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            shapes.append((layer, (x + int(x0)) / dbu, (y + int(y0)) / dbu, (x + int(x1)) / dbu, (y + int(y1)) / dbu))
    if not shapes:
        cannot_run("pin %s has no shape" % name)
    supply = use is not None and use.group(1) in ("POWER", "GROUND")
    return name, {"net": unescape(net.group(1)), "supply": supply, "shapes": shapes}


def read_lef_pins(path):
    """Die size and the shapes of every pin of the macro tce."""
    size = None
    pins = {}
    pin = None
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if words[:1] == ["SIZE"] and size is None:
            size = (float(words[1]), float(words[3]))
        elif words[:1] == ["PIN"]:
            pin = words[1]
            pins[pin] = {"net": pin, "supply": False, "shapes": []}
        elif words[:1] == ["USE"] and pin:
            pins[pin]["supply"] = words[1] in ("POWER", "GROUND")
        elif words[:1] == ["LAYER"] and pin:
            layer = words[1]
        elif words[:1] == ["RECT"] and pin:
            numbers = [float(w) for w in words[1:] if w != "MASK"][-4:]
            pins[pin]["shapes"].append((layer,) + tuple(numbers))
        elif words[:1] == ["POLYGON"] and pin:
            cannot_run("pin %s has a polygon" % pin)
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
            pin = None
    if size is None or not pins or any(not p["shapes"] for p in pins.values()):
        cannot_run("no macro size, no pins or a pin without shapes in " + path)
    return size, pins


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"set (\w+) (.+)$", line.strip())
        if match:
            settings[match.group(1)] = match.group(2).strip().strip("{}").split()
    for name in ("instance_pitch", "mesh_pitch", "pin_layer_west_east", "signal_layers"):
        if name not in settings:
            cannot_run("no %s in %s" % (name, path))
    return settings


def read_routing_layers(path):
    """Direction, pitch and widest spacing of each routing layer of a technology LEF, bottom up. The
    spacing is the largest that any SPACING rule or spacing table of the layer asks for."""
    text = re.sub(r'"[^"]*"', " ", open(path).read())
    layers = {}
    name = None
    table = False
    for line in text.split("\n"):
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        if line.startswith("LAYER "):
            name = words[1]
            layers[name] = {"spacing": 0.0}
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
        elif name is None:
            continue
        elif words[0] in ("TYPE", "DIRECTION"):
            layers[name].setdefault(words[0].lower(), words[1])
        elif words[0] == "PITCH":
            layers[name].setdefault("pitch", float(words[1]))
        elif words[0] == "SPACING":
            layers[name]["spacing"] = max(layers[name]["spacing"], float(words[1]))
        elif words[0] == "SPACINGTABLE":
            table = True
        elif table and words[0] == "WIDTH":
            layers[name]["spacing"] = max([layers[name]["spacing"]] + [float(w) for w in words[2:]])
        if table and ";" in line.split("#")[0]:
            table = False
    routing = {n: layer for n, layer in layers.items() if layer.get("type") == "ROUTING"}
    if not routing or any(len(layer) != 4 or layer["spacing"] <= 0 for layer in routing.values()):
        cannot_run("no routing layers with direction, pitch and spacing in " + path)
    return routing


def same_offsets(a, b):
    """Whether two pins have shapes on the same layers at the same heights."""
    ours = sorted((s[0], s[2], s[4]) for s in a["shapes"])
    theirs = sorted((s[0], s[2], s[4]) for s in b["shapes"])
    return len(ours) == len(theirs) and all(
        p[0] == q[0] and abs(p[1] - q[1]) <= OFFSET_TOLERANCE_UM and abs(p[2] - q[2]) <= OFFSET_TOLERANCE_UM
        for p, q in zip(ours, theirs))


def sideband_pair(west_instance_pin, east_instance_pin):
    return (west_instance_pin.startswith(SIDEBAND[1]) and east_instance_pin.startswith(SIDEBAND[0])
            and west_instance_pin[len(SIDEBAND[1]):] == east_instance_pin[len(SIDEBAND[0]):])


def pins_meeting(size, pins, pitch, spacing):
    """Pins of a west instance and of its east neighbour at the pitch that lie closer than their
    layer's spacing: sideband pairs, which are meant to join, and shorts of any other two nets."""
    width = size[0]
    reach = max(spacing.values())
    west_side = [(n, p, s) for n, p in pins.items() for s in p["shapes"] if s[3] > pitch - reach]
    east_side = [(n, p, (s[0], s[1] + pitch, s[2], s[3] + pitch, s[4]))
                 for n, p in pins.items() for s in p["shapes"] if s[1] + pitch < width + reach]
    joined = set()
    shorts = set()
    for a_name, a_pin, a in west_side:
        for b_name, b_pin, b in east_side:
            if a[0] != b[0]:
                continue
            if a[0] not in spacing:
                cannot_run("pin %s is on %s, which is no routing layer" % (a_name, a[0]))
            gap = max(b[1] - a[3], a[1] - b[3], b[2] - a[4], a[2] - b[4])
            if gap >= spacing[a[0]]:
                continue
            if a_pin["supply"] and b_pin["supply"] and a_pin["net"] == b_pin["net"]:
                continue
            if sideband_pair(a_name, b_name):
                joined.add(a_name)
            else:
                shorts.add((a_name, b_name))
    return joined, sorted(shorts)


def main():
    if len(sys.argv) != 6:
        cannot_run("usage: check_targets.py FINAL.def ABSTRACT.lef SYNTHESIZED.v SETTINGS.tcl TECH.lef")
    components, nets, layout_size, layout_pins = read_def(sys.argv[1])
    size, pins = read_lef_pins(sys.argv[2])
    settings = read_settings(sys.argv[4])
    layers = read_routing_layers(sys.argv[5])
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

    # Pins of the abstract and of the layout: edges, west and east pairs, and the neighbour at the pitch
    pitch = float(settings["instance_pitch"][0])
    spacing = {name: layer["spacing"] for name, layer in layers.items()}
    for label, (width, height), view_pins in (("abstract", size, pins), ("layout", layout_size, layout_pins)):
        signal = {n: p for n, p in view_pins.items() if not p["supply"]}
        west = {n: p for n, p in signal.items() if n.startswith(WEST_PREFIXES)}
        east = {n: p for n, p in signal.items() if n.startswith(EAST_PREFIXES)}
        off_edge = sorted([n for n, p in west.items() if any(abs(s[1]) > EDGE_TOLERANCE_UM for s in p["shapes"])]
                          + [n for n, p in east.items() if any(abs(s[3] - width) > EDGE_TOLERANCE_UM for s in p["shapes"])])
        check(label + " pin edges", west and east and not off_edge, "%d west, %d east" % (len(west), len(east))
              + (", off edge: " + " ".join(off_edge[:4]) if off_edge else ""))

        # Each pix_ and frame_in pin faces its partner, every east pin has one, and the history band faces none
        pairs = []
        apart = []
        for name in sorted(west):
            for west_prefix, east_prefix in PARTNERS:
                if name.startswith(west_prefix):
                    partner = east_prefix + name[len(west_prefix):]
                    pairs.append(name)
                    if partner not in east or not same_offsets(west[name], east[partner]):
                        apart.append(name)
        alone = sorted(n for n in east if not any(n.startswith(e) and w + n[len(e):] in west for w, e in PARTNERS))
        history = [p for n, p in west.items() if n.startswith("hist_")]
        heights = [y for p in history for s in p["shapes"] for y in (s[2], s[4])]
        band = (min(heights), max(heights)) if history else None
        facing = sorted(n for n, p in east.items() if band and any(s[4] > band[0] and s[2] < band[1] for s in p["shapes"]))
        check(label + " pin pairs", pairs and history and not apart and not alone and not facing,
              "%d pairs, %d hist_ pins in their own band" % (len(pairs), len(history))
              + (", apart: " + " ".join(apart[:4]) if apart else "")
              + (", no west partner: " + " ".join(alone[:4]) if alone else "")
              + (", facing the history band: " + " ".join(facing[:4]) if facing else ""))

        joined, shorts = pins_meeting((width, height), view_pins, pitch, spacing)
        check(label + " pins at the pitch", not shorts, "%.2f um: %d pins of other nets meet, %d sideband pairs join"
              % (pitch, len(shorts), len(joined))
              + (", such as " + " and ".join(shorts[0]) if shorts else ""))

    # Channel: the nets that leave it over the vertical tracks above the pin layer, and the keep-outs
    width = size[0]
    leaving = [n for n, p in pins.items() if not p["supply"] and n.startswith(WEST_PREFIXES + EAST_PREFIXES)
               and not n.startswith(SIDEBAND)]
    names = list(layers)
    top = settings["signal_layers"][0].split("-")[-1]
    pin_layer = settings["pin_layer_west_east"][0]
    above = names[names.index(pin_layer) + 1:names.index(top) + 1]
    vertical = [name for name in above if layers[name]["direction"] == "VERTICAL"]
    if not vertical:
        cannot_run("no vertical layer from %s to %s" % (pin_layer, top))
    tracks = sum(1.0 / layers[name]["pitch"] for name in vertical)
    least = len(leaving) / (TRACK_SHARE * tracks) + 2 * EDGE_KEEPOUT_UM
    channel = pitch - width
    check("channel width", channel >= least - OFFSET_TOLERANCE_UM,
          "%.2f um, at least %.2f: %d nets on %.0f%% of %.2f tracks a um (%s), keep-outs 2 x %.2f um"
          % (channel, least, len(leaving), 100 * TRACK_SHARE, tracks, " ".join(vertical), EDGE_KEEPOUT_UM))

    # Supply pins: each rail repeats at the mesh pitch, and the instance pitch is a whole number of them
    mesh = float(settings["mesh_pitch"][0])
    supplies = {n: sorted(s[1] for s in p["shapes"]) for n, p in pins.items() if p["supply"]}
    irregular = sorted(n for n, xs in supplies.items()
                       if any(abs((x - xs[0]) / mesh - round((x - xs[0]) / mesh)) * mesh > OFFSET_TOLERANCE_UM for x in xs))
    steps = pitch / mesh
    check("supply pins on the mesh", supplies and not irregular and abs(steps - round(steps)) * mesh <= OFFSET_TOLERANCE_UM,
          "pitch %.2f um is %.2f mesh pitches of %g um; %s" % (pitch, steps, mesh, ", ".join(
              "%s %d shapes" % (n, len(xs)) for n, xs in sorted(supplies.items())))
          + (", off the mesh: " + " ".join(irregular) if irregular else ""))

    print("check_targets: %d of %d checks pass" % (sum(results), len(results)))
    return 0 if all(results) else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        cannot_run("%s: %s" % (type(error).__name__, error))
