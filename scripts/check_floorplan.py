#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets, or the LEF abstract
to the same floorplan.

Usage: check_floorplan.py PLACED.def flow/settings.tcl
       check_floorplan.py --lef ABSTRACT.lef SYNTHESIZED.v flow/settings.tcl
The abstract mode reads the supply pin layer from pdn.tcl beside the settings, and each layer's
spacing from the kit's technology LEF.
Exit 0 when every check passes, 1 when one fails, 2 when the inputs can't be read.
"""
import os
import re
import sys

EDGE_TOLERANCE = 0.1
# Ports of each edge, by the start of their names
SIDES = (("west", ("pix_", "hist_", "frame_in")), ("east", ("enc_", "frame_out")),
         ("south", ("apb_", "scan_", "rst_n", "clk")))
DBU = 1000


def fail_to_read(message):
    print("check_floorplan: cannot run: " + message)
    sys.exit(2)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"set (\w+) (.+)$", line.strip())
        if match:
            settings[match.group(1)] = match.group(2).strip().strip("{}").split()
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "blockages": [], "nets": {}, "routed_layers": set()}
    section = None
    statement = ""
    for line in open(path):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split()
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) for w in re.findall(r"-?\d+", text)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                design["rows"].append((x, y, x + count * step))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement += " " + text
        if not text.endswith(";"):
            continue
        item, statement = statement.strip(), ""
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", item)
            if not match:
                fail_to_read("unplaced or unread component: " + item[:80])
            design["components"][unescape(match.group(1))] = (
                match.group(2), float(match.group(3)), float(match.group(4)), match.group(5))
        elif section == "PINS":
            if re.search(r"\+ USE (POWER|GROUND)", item):
                continue
            match = re.match(r"- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
            if not match:
                fail_to_read("unplaced or unread pin: " + item[:80])
            x0, y0, x1, y1, x, y = (float(match.group(i)) / design["dbu"] for i in range(3, 9))
            design["pins"][unescape(match.group(1))] = (match.group(2), x + (x0 + x1) / 2, y + (y0 + y1) / 2)
        elif section == "BLOCKAGES":
            match = re.match(r"- PLACEMENT (\+ SOFT )?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
            if match:
                design["blockages"].append((bool(match.group(1)),) + tuple(float(match.group(i)) for i in range(2, 6)))
            elif not item.startswith("- LAYER"):
                fail_to_read("unread blockage: " + item[:80])
        elif section == "NETS":
            name = unescape(item.split()[1])
            design["nets"][name] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", item)]
            design["routed_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", item))
    for key in ("dbu", "die"):
        if key not in design:
            fail_to_read("no %s in %s" % (key, path))
    return design


def main():
    if len(sys.argv) != 3:
        fail_to_read("usage: check_floorplan.py PLACED.def SETTINGS.tcl")
    settings = read_settings(sys.argv[2])
    design = read_def(sys.argv[1])
    dbu = design["dbu"]
    if "FLOW_HOME" not in os.environ:
        fail_to_read("FLOW_HOME is not set, so the kit's LEF can't be found")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, "asap7sc7p5t_28_%s_1x_220121a.lef" % f) for f in settings["cell_flavours"]]
    lefs += [os.path.join(platform, m + ".lef") for m in settings["macro_masters"]]
    for path in lefs:
        if not os.path.exists(path):
            fail_to_read("no LEF " + path)
    sizes = read_lef_sizes(lefs)
    results = []

    def check(name, passed, figure):
        passed = bool(passed)
        results.append(passed)
        print("%-4s %-28s %s" % ("PASS" if passed else "FAIL", name, figure))

    def um(value):
        return value / dbu

    # Outline
    die_x0, die_y0, die_x1, die_y1 = (um(v) for v in design["die"])
    width, height = die_x1 - die_x0, die_y1 - die_y0
    aspect = float(settings["aspect_ratio"][0])
    check("aspect ratio", abs(width / height - aspect) < 0.005, "%.3f x %.3f um, %.4f" % (width, height, width / height))
    margin = float(settings["core_margin"][0])
    core = (die_x0 + margin, die_y0 + margin, die_x1 - margin, die_y1 - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Utilization: cells, taps and macros over the core; placement adds scan, buffers and repair
    # to the synthesized area on which the core was sized.
    area = 0.0
    missing = set()
    for master, *_ in design["components"].values():
        if master not in sizes:
            missing.add(master)
            continue
        if master.startswith(("FILLER", "DECAP")):
            continue
        area += sizes[master][0] * sizes[master][1]
    if missing:
        fail_to_read("no LEF size for " + ", ".join(sorted(missing)[:5]))
    target = float(settings["core_utilization"][0])
    utilization = area / core_area
    check("utilization", target <= utilization <= target + 0.12,
          "%.1f%% placed, %.0f%% planned at synthesis, at most %.0f%%" % (100 * utilization, 100 * target, 100 * target + 12))

    # Macros
    macros = {name: c for name, c in design["components"].items() if c[0] in settings["macro_masters"]}
    check("macro count", len(macros) == 11, "%d macros" % len(macros))
    boxes = {}
    for name, (master, x, y, orient) in macros.items():
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        boxes[name] = (um(x), um(y), um(x) + w, um(y) + h)
    halo = float(settings["macro_halo"][0])
    bad_orient = sorted(n for n, c in macros.items() if c[3] not in ("N", "FN"))
    check("macro orientation", not bad_orient, "R0 and MY only" + (", not " + " ".join(bad_orient) if bad_orient else ""))
    off_edge = sorted(n for n, b in boxes.items() if abs(b[3] - core[3]) > EDGE_TOLERANCE or b[1] < core[1])
    check("macros on north edge", not off_edge, "top edges within %.1f um of the core's" % EDGE_TOLERANCE
          + (", not " + " ".join(off_edge) if off_edge else ""))
    outside = sorted(n for n, b in boxes.items() if b[0] < die_x0 or b[2] > die_x1 or b[1] < die_y0 or b[3] > die_y1)
    check("macros inside die", not outside, " ".join(outside) or "all")

    # Facing pairs: a mirrored RAM on the left, its partner in R0 across the channel
    channel_min = {"fakeram_256x64": float(settings["history_channel_min"][0]),
                   "fakeregfile_128x64": float(settings["queue_channel_min"][0])}
    channels = []
    for master, minimum in channel_min.items():
        row = sorted((boxes[n][0], n) for n in macros if macros[n][0] == master)
        for (x_left, left), (x_right, right) in zip(row, row[1:]):
            if macros[left][3] == "FN" and macros[right][3] == "N":
                gap = boxes[right][0] - boxes[left][2]
                channels.append((boxes[left][2], boxes[right][0], min(boxes[left][1], boxes[right][1])))
                check("channel " + master, gap >= minimum, "%.2f um at x %.1f, at least %.1f" % (gap, boxes[left][2], minimum))
    check("channel count", len(channels) == 5, "%d facing pairs" % len(channels))
    history_east = max((b[2] for n, b in boxes.items() if macros[n][0] == "fakeram_256x64"), default=0)
    queue_west = min((b[0] for n, b in boxes.items() if macros[n][0] == "fakeregfile_128x64"), default=0)
    check("history west of queue", history_east <= queue_west + 1e-3, "%.2f <= %.2f um" % (history_east, queue_west))

    # Keep-outs: no row and no cell within the halo of a macro
    def overlaps(box, x0, y0, x1, y1):
        return x0 < box[2] + halo - 1e-3 and x1 > box[0] - halo + 1e-3 and y0 < box[3] + halo - 1e-3 and y1 > box[1] - halo + 1e-3

    rows_in_halo = [r for r in design["rows"] for b in boxes.values()
                    if overlaps(b, um(r[0]), um(r[1]), um(r[2]), um(r[1]) + 0.27)]
    check("rows outside halos", not rows_in_halo, "%d rows within %.2f um of a macro" % (len(rows_in_halo), halo))
    cells_in_halo = []
    for name, (master, x, y, orient) in design["components"].items():
        if name in macros:
            continue
        w, h = sizes[master]
        if any(overlaps(b, um(x), um(y), um(x) + w, um(y) + h) for b in boxes.values()):
            cells_in_halo.append(name)
    check("cells outside halos", not cells_in_halo, "%d cells" % len(cells_in_halo)
          + (", such as " + cells_in_halo[0] if cells_in_halo else ""))

    # Blockages: soft, and only at the mouths of the channels
    stray = []
    for soft, x0, y0, x1, y1 in design["blockages"]:
        at_mouth = any(abs(um(x0) - c[0]) < 0.01 and abs(um(x1) - c[1]) < 0.01 and abs(um(y0) - c[2]) < 0.01 for c in channels)
        if not soft or not at_mouth:
            stray.append("%.1f,%.1f" % (um(x0), um(y0)))
    check("blockages at channel mouths", not stray and len(design["blockages"]) == len(channels),
          "%d soft blockages for %d channels" % (len(design["blockages"]), len(channels)) + (", stray at " + " ".join(stray) if stray else ""))

    # Pins: sides, west and east offsets, the clock at the southwest corner
    pins = design["pins"]
    sides = {"west": lambda p: abs(p[1] - die_x0) < EDGE_TOLERANCE, "east": lambda p: abs(p[1] - die_x1) < EDGE_TOLERANCE,
             "south": lambda p: abs(p[2] - die_y0) < EDGE_TOLERANCE}
    for side, prefixes in SIDES:
        names = [n for n in pins if n.startswith(prefixes)]
        wrong = sorted(n for n in names if not sides[side](pins[n]))
        check("pins " + side, names and not wrong, "%d pins" % len(names) + (", off edge: " + " ".join(wrong[:4]) if wrong else ""))
    mismatched = []
    pairs = 0
    for name in pins:
        for west, east in (("pix_", "enc_"), ("frame_in", "frame_out")):
            if name.startswith(west):
                partner = east + name[len(west):]
                pairs += 1
                if partner not in pins or abs(pins[partner][2] - pins[name][2]) > 1e-3:
                    mismatched.append(name)
    check("west and east offsets", pairs == 231 and not mismatched, "%d pairs" % pairs
          + (", apart: " + " ".join(sorted(mismatched)[:4]) if mismatched else ""))
    history = [pins[n][2] for n in pins if n.startswith("hist_")]
    ingress = [pins[n][2] for n in pins if n.startswith(("pix_", "frame_in"))]
    check("history band", history and ingress and (min(history) > max(ingress) or max(history) < min(ingress)),
          "hist_ pins apart from pix_ and frame_in pins")
    clock = pins.get("clk")
    check("clock at southwest corner", clock is not None and sides["south"](clock) and clock[1] - die_x0 <= 2.0,
          "clk at x %.2f um" % clock[1] if clock else "no clk pin")

    # Routing layers: no signal above M7
    top = int(settings["signal_layers"][0].split("-")[1][1:])
    high_pins = sorted(n for n, p in pins.items() if int(p[0][1:]) > 7)
    high_wires = sorted(l for l in design["routed_layers"] if int(l[1:]) > 7)
    check("signal layers", top <= 7 and not high_pins and not high_wires,
          "settings up to M%d, pins and wires up to M%d" % (top, max([int(p[0][1:]) for p in pins.values()] + [int(l[1:]) for l in design["routed_layers"]] + [0])))

    # Scan: every flop but the synchronizer stages is a scan flop, its SE fed from scan_en through buffers
    flops = {n: c[0] for n, c in design["components"].items() if re.match(r"(DFF|SDF)", c[0])}
    excluded = [p.replace("*", ".*") for p in settings["scan_excluded"]]
    plain = sorted(n for n, m in flops.items() if not m.startswith(settings["scan_flop_master"][0])
                   and not any(re.fullmatch(p, n) for p in excluded))
    check("scan flops", flops and not plain, "%d flops, %d plain outside synchronizers" % (len(flops), len(plain))
          + (", such as " + plain[0] if plain else ""))
    # Follow scan_en through buffers and inverters; an SE pin must see it upright.
    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if pin == "Y":
                drivers[inst] = net
    parity = {"scan_en": 0}
    frontier = ["scan_en"]
    enables = set()
    while frontier:
        net = frontier.pop()
        for inst, pin in design["nets"].get(net, []):
            master = design["components"].get(inst, ("",))[0]
            if pin == "SE" and parity[net] == 0:
                enables.add(inst)
            elif pin == "A" and re.match(r"(BUF|HB|INV|CKINV|CKBUF)", master) and inst in drivers:
                out_net = drivers[inst]
                if out_net not in parity:
                    parity[out_net] = parity[net] ^ ("INV" in master)
                    frontier.append(out_net)
    scan_flops = [n for n, m in flops.items() if m.startswith(settings["scan_flop_master"][0])]
    unfed = [n for n in scan_flops if n not in enables]
    check("scan enables", scan_flops and not unfed, "%d of %d SE pins on the scan_en tree" % (len(scan_flops) - len(unfed), len(scan_flops)))
    chains = int(settings["scan_chains"][0])
    ports = [n for n in pins if n.startswith("scan_in[")], [n for n in pins if n.startswith("scan_out[")]
    check("scan ports", all(len(p) == chains for p in ports), "%d chains planned, %d in and %d out" % (chains, len(ports[0]), len(ports[1])))

    # Vt mix: SLVT at most 32% of the cells
    cells = [c[0] for c in design["components"].values() if c[0] not in settings["macro_masters"]
             and not c[0].startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(1 for m in cells if m.endswith("_SL"))
    share = slvt / len(cells) if cells else 1.0
    check("SLVT share", share <= 0.32, "%.1f%% of %d cells, at most 32%%" % (100 * share, len(cells)))

    print("check_floorplan: %d of %d checks pass" % (sum(results), len(results)))
    return 0 if all(results) else 1


def read_abstract(path):
    """Size, pins and obstructions of the macro tce, in database units."""
    macro = {"size": None, "pins": {}, "obstructions": {}}
    inside = False
    pin = None
    in_obs = False
    layer = None
    for line in open(path):
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == "tce"
            continue
        if not inside:
            continue
        if words[0] == "SIZE":
            macro["size"] = (round(float(words[1]) * DBU), round(float(words[3]) * DBU))
        elif words[0] == "PIN":
            pin = macro["pins"].setdefault(words[1], {"direction": None, "use": "SIGNAL", "shapes": []})
            layer = None
        elif words[0] == "OBS":
            in_obs = True
            layer = None
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            numbers = [round(float(w) * DBU) for w in words[1:] if w != "MASK"][-4:]
            if layer is None or len(numbers) != 4:
                fail_to_read("unread rectangle in %s: %s" % (path, line.strip()))
            rect = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]), max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
            if in_obs:
                macro["obstructions"].setdefault(layer, []).append(rect)
            elif pin is not None:
                pin["shapes"].append((layer,) + rect)
        elif words[0] in ("POLYGON", "VIA"):
            fail_to_read("%s in %s, which this check does not read" % (words[0], path))
        elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"] \
                and macro["pins"][words[1]] is pin:
            pin = None
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif words[0] == "END" and words[1:] == ["tce"]:
            inside = False
    if macro["size"] is None or not macro["pins"]:
        fail_to_read("no macro tce with a size and pins in " + path)
    return macro


def read_ports(netlist):
    """Direction of every port bit of the netlist's module tce."""
    text = open(netlist).read()
    module = re.search(r"\bmodule\s+tce\s*\(.*?\);(.*?)\bendmodule", text, flags=re.S)
    if not module:
        fail_to_read("no module tce in " + netlist)
    ports = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;",
                                                 module.group(1), flags=re.M):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports["%s[%d]" % (name, bit)] = direction.upper()
        else:
            ports[name] = direction.upper()
    if not ports:
        fail_to_read("no ports read from " + netlist)
    return ports


def read_spacings(path):
    """The widest spacing of each routing layer: the largest that a SPACING rule or a spacing
    table of the layer asks for, in database units."""
    text = re.sub(r'"[^"]*"', " ", open(path).read())
    spacings = {}
    name = None
    routing = set()
    table = False
    for line in text.split("\n"):
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "LAYER" and not line[:1].isspace():
            name = words[1]
            spacings[name] = 0
        elif name is None:
            continue
        elif words[0] == "END" and words[1:2] == [name]:
            name = None
        elif words[:2] == ["TYPE", "ROUTING"]:
            routing.add(name)
        elif words[0] == "SPACING":
            spacings[name] = max(spacings[name], round(float(words[1]) * DBU))
        elif words[0] == "SPACINGTABLE":
            table = True
        elif table and words[0] == "WIDTH":
            spacings[name] = max([spacings[name]] + [round(float(w) * DBU) for w in words[2:] if w != ";"])
        if table and ";" in words:
            table = False
    spacings = {layer: spacing for layer, spacing in spacings.items() if layer in routing}
    if not spacings or any(spacing <= 0 for spacing in spacings.values()):
        fail_to_read("no routing layers with a spacing in " + path)
    return spacings


def uncovered(die, rects):
    """Width and one point of the die that no rectangle covers, by bands of x."""
    x0, y0, x1, y1 = die
    edges = sorted({x0, x1} | {min(max(r[0], x0), x1) for r in rects} | {min(max(r[2], x0), x1) for r in rects})
    for left, right in zip(edges, edges[1:]):
        if right <= left:
            continue
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        y = y0
        for bottom, top in spans:
            if bottom > y:
                break
            y = max(y, top)
        if y < y1:
            return (left, y)
    return None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main_lef(lef, netlist, settings_path):
    settings = read_settings(settings_path)
    pdn = open(os.path.join(os.path.dirname(settings_path), "pdn.tcl")).read()
    supply_layer = re.search(r"define_pdn_grid\b[^\n]*-pins\s+(\S+)", pdn)
    if not supply_layer:
        fail_to_read("no supply pin layer (-pins) in pdn.tcl beside " + settings_path)
    supply_layer = supply_layer.group(1)
    if "FLOW_HOME" not in os.environ:
        fail_to_read("FLOW_HOME is not set, so the kit's LEF can't be found")
    spacings = read_spacings(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", "asap7_tech_1x_201209.lef"))
    macro = read_abstract(lef)
    ports = read_ports(netlist)
    width, height = (round(float(value) * DBU) for value in settings["die_size"])
    die = (0, 0, width, height)
    pins = macro["pins"]
    results = []

    def check(name, passed, figure):
        passed = bool(passed)
        results.append(passed)
        print("%-4s %-28s %s" % ("PASS" if passed else "FAIL", name, figure))

    def um(value):
        return value / DBU

    # Size and ports
    check("abstract size", macro["size"] == (width, height), "%.3f x %.3f um, die %.3f x %.3f um" % (
        um(macro["size"][0]), um(macro["size"][1]), um(width), um(height)))
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signal))
    extra = sorted(set(signal) - set(ports))
    turned = sorted(name for name in set(ports) & set(signal) if signal[name]["direction"] != ports[name])
    check("abstract ports", not missing and not extra and not turned, "%d of %d RTL ports" % (
        len(set(ports) & set(signal)), len(ports)) + "".join(
        ", %s: %s" % (label, " ".join(names[:4])) for label, names in (("missing", missing), ("not in the RTL", extra),
                                                                        ("other direction", turned)) if names))

    # Sides and layers
    layer_of = {"west": settings["pin_layer_west_east"][0], "east": settings["pin_layer_west_east"][0],
                "south": settings["pin_layer_south"][0]}
    on_edge = {"west": lambda s: s[1] == 0, "east": lambda s: s[3] == width, "south": lambda s: s[2] == 0}
    placed = set()
    for side, prefixes in SIDES:
        names = [n for n in sorted(signal) if n.startswith(prefixes)]
        placed.update(names)
        wrong = [n for n in names if not signal[n]["shapes"]
                 or any(shape[0] != layer_of[side] or not on_edge[side](shape) for shape in signal[n]["shapes"])]
        check("abstract pins " + side, names and not wrong, "%d pins on %s" % (len(names), layer_of[side])
              + (", off the edge or layer: " + " ".join(wrong[:4]) if wrong else ""))
    unplanned = sorted(set(signal) - placed)
    check("abstract pins planned", not unplanned, "every signal pin has a side" if not unplanned
          else "no side for " + " ".join(unplanned[:4]))

    # Supply pins
    supplies = {"VDD": "POWER", "VSS": "GROUND"}
    wrong = []
    for name, use in supplies.items():
        pin = pins.get(name)
        if pin is None or pin["use"] != use or not pin["shapes"]:
            wrong.append(name + " missing")
        else:
            wrong += ["%s on %s" % (name, layer) for layer in sorted({s[0] for s in pin["shapes"]} - {supply_layer})]
    wrong += ["%s is %s" % (name, pin["use"]) for name, pin in sorted(pins.items())
              if pin["use"] in ("POWER", "GROUND") and name not in supplies]
    check("abstract supply pins", not wrong, "VDD and VSS on %s, %d shapes" % (
        supply_layer, sum(len(pins[n]["shapes"]) for n in supplies if n in pins)) if not wrong else ", ".join(wrong))

    # Obstructions: every signal layer closed over the die but for the access to its pins, which
    # is each pin shape with the layer's widest spacing around it
    top = int(settings["signal_layers"][0].split("-")[1][1:])
    access = {}
    for name, pin in pins.items():
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            margin = spacings.get(layer)
            if margin is None:
                fail_to_read("pin %s on %s, which is no routing layer" % (name, layer))
            access.setdefault(layer, []).append((name, (max(0, x0 - margin), max(0, y0 - margin),
                                                        min(width, x1 + margin), min(height, y1 + margin))))
    open_layers = []
    for number in range(1, top + 1):
        layer = "M%d" % number
        hole = uncovered(die, macro["obstructions"].get(layer, []) + [rect for _, rect in access.get(layer, [])])
        if hole:
            open_layers.append("%s at %.3f, %.3f um" % (layer, um(hole[0]), um(hole[1])))
    check("abstract obstructions", not open_layers, "M1 to M%d closed over the die but for pin access" % top
          if not open_layers else "open: " + ", ".join(open_layers))
    blocked = []
    for layer, items in sorted(access.items()):
        rects = macro["obstructions"].get(layer, [])
        blocked += ["%s on %s" % (name, layer) for name, area in items if any(overlaps(area, rect) for rect in rects)]
    check("abstract pin access", not blocked, "%d pin shapes clear of obstructions by their layer's spacing" % sum(
        len(items) for items in access.values()) if not blocked
          else "%d pin shapes under an obstruction, such as %s" % (len(blocked), blocked[0]))

    print("check_floorplan: %d of %d abstract checks pass" % (sum(results), len(results)))
    return 0 if all(results) else 1


if __name__ == "__main__":
    try:
        if sys.argv[1:2] == ["--lef"]:
            if len(sys.argv) != 5:
                fail_to_read("usage: check_floorplan.py --lef ABSTRACT.lef SYNTHESIZED.v SETTINGS.tcl")
            sys.exit(main_lef(*sys.argv[2:]))
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        fail_to_read("%s: %s" % (type(error).__name__, error))
