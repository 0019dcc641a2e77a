#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets.

Usage: check_floorplan.py PLACED.def flow/settings.tcl
Exit 0 when every check passes, 1 when one fails, 2 when the inputs can't be read.
"""
import os
import re
import sys

EDGE_TOLERANCE = 0.1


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
    wanted = [("west", ("pix_", "hist_", "frame_in")), ("east", ("enc_", "frame_out")),
              ("south", ("apb_", "scan_", "rst_n", "clk"))]
    for side, prefixes in wanted:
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


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        fail_to_read("%s: %s" % (type(error).__name__, error))
