#!/usr/bin/env python3
"""Plan of the ingress stall flag, a metal-only fix with release 1.2's spare cells.

Usage: plan.py taps    --netlist FINAL.v --def FINAL.def --spares spares.txt --chains scan_chains.txt
                       --lef CELLS.lef ... --liberty CELLS.lib ... --patched SYNTH.v --out DIR
       plan.py choose  (the same options, after taps.tcl has timed DIR/taps.tsv)

Step taps finds every net of the start netlist that carries each function the fix needs, picks the
spare cells and the scan links, and writes the candidate taps with the load each would add. Step
choose reads their slack at SS and FF with that load, picks a tap for each function and writes the
plan (plan.tcl), the nets that change (changed_nets.txt) and the report (plan.txt).
Exit 0 with a plan, 1 when the plan breaks one of its rules, 2 when it can't run.
"""
import argparse
import collections
import gzip
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "frame_stats"))
import cones  # noqa: E402

# A tap keeps at least this much setup slack at SS with the branch's load (ps)
TAP_SETUP_MARGIN = 20.0
# Wire capacitance of a new branch per um of Manhattan distance. Two-pin nets of the start
# parasitics give 0.15 fF/um over the pins' distance.
WIRE_FF_PER_UM = 0.2
MASK = cones.MASK
# A used spare flop takes a scan link of its own leaf within this distance (um)
LINK_REACH = 30.0

# The new logic. Each gate: name, function, inputs as (pin, source). A source is a tapped
# function (lower case, listed in FUNCTIONS), another new gate's output, or a new flop's QN.
# stall_open and the snapshot keep their values true, so that QN is the value inverted, and
# stall_held keeps its value inverted, so that QN is the value itself.
GATES = [
    ("valid_buffer", "buf", [("A", "pix_tvalid")]),
    ("valid_ready", "nand2", [("A", "valid_buffer"), ("B", "ready_n")]),
    ("gap_low", "nand2", [("A", "gap0_n"), ("B", "gap1_n")]),
    ("gap_high", "nand2", [("A", "gap2_n"), ("B", "closing_n")]),
    ("wait_low", "nor2", [("A", "valid_ready"), ("B", "gap_low")]),
    ("wait_high", "inv", [("A", "gap_high")]),
    ("late_n", "nand2", [("A", "wait_low"), ("B", "wait_high")]),
    ("open_n", "nand2", [("A", "core_reset_n"), ("B", "frame_open")]),
    ("open_next", "aoi22", [("A1", "open_n"), ("A2", "open_n"), ("B1", "stall_open/QN"), ("B2", "late_n")]),
    ("stall_open", "flop", [("D", "open_next")]),
    ("open_flag", "inv", [("A", "stall_open/QN")]),
    ("close_load", "nor2", [("A", "core_reset"), ("B", "last_sent_n")]),
    ("close_keep", "nor2", [("A", "core_reset"), ("B", "last_sent")]),
    ("held_next_n", "aoi22", [("A1", "close_load"), ("A2", "open_flag"), ("B1", "close_keep"), ("B2", "stall_held/QN")]),
    ("stall_held", "flop", [("D", "held_next_n")]),
    ("held_flag_n", "inv", [("A", "stall_held/QN")]),
    ("snapshot_next", "aoi22", [("A1", "respond"), ("A2", "held_flag_n"), ("B1", "respond_n"), ("B2", "snapshot/QN")]),
    ("snapshot", "flop", [("D", "snapshot_next")]),
    ("answer_select", "nor2", [("A", "searched_word_n"), ("B", "complete_n")]),
    ("answer_select_n", "inv", [("A", "answer_select")]),
    ("read_old_n", "inv", [("A", "read_d21")]),
    ("read_next", "oai22", [("A1", "snapshot/QN"), ("A2", "answer_select_n"), ("B1", "read_old_n"), ("B2", "read_old_n")]),
]
# The outputs that drive start pins: the read-data register's D input
DRIVES = {"read_next": ("u_regs.read_data[21]$_DFFE_PP_", "D")}
# Where each group of new cells should stand: next to these start cells
REGION_OF = {"read": ["u_regs.read_data[21]$_DFFE_PP_"],
             "snapshot": ["u_regs.status_ack$_DFFE_PP_", "u_regs.read_data[21]$_DFFE_PP_"],
             "ingress": ["u_ingress.ready_q$_DFF_P_", "u_ingress.gap[0]$_DFFE_PP_", "u_ingress.frame_open$_DFFE_PP_",
                         "u_ingress.frame_closing$_DFFE_PP_"]}
GATE_REGION = {"held_flag_n": "snapshot", "snapshot_next": "snapshot", "snapshot": "snapshot", "answer_select": "read",
               "answer_select_n": "read", "read_old_n": "read", "read_next": "read"}
# A gate with a tight tap stands by that tap's nearest pin instead
GATE_NEAR = {"valid_buffer": "pix_tvalid"}
# Spare masters for each function: LVT x1 first, SLVT x2 only where the tap has room
MASTERS = {"nand2": ["NAND2x1_ASAP7_75t_L", "NAND2x2_ASAP7_75t_SL"], "nor2": ["NOR2x1_ASAP7_75t_L", "NOR2x2_ASAP7_75t_SL"],
           "inv": ["INVx2_ASAP7_75t_L", "INVx2_ASAP7_75t_SL"], "aoi22": ["AOI22x1_ASAP7_75t_L"],
           "oai22": ["OAI22x1_ASAP7_75t_L"],
           "flop": ["SDFHx1_ASAP7_75t_L"], "hold": ["HB1xp67_ASAP7_75t_L"],
           "buf": ["BUFx2_ASAP7_75t_L", "BUFx2_ASAP7_75t_SL"]}
# Registers of the patched netlist that the new logic must match, with the new flop or pin
PATCHED = {"stall_open": ("u_stall.stall_open", False), "stall_held": ("u_stall.stall_held", True),
           "snapshot": ("u_regs.status_data[53]", False)}


class PlanError(Exception):
    pass


def cannot_run(message):
    print("plan: cannot run: " + message)
    sys.exit(2)


def functions_of(net_list):
    """Words of the functions the fix taps, from the start netlist's registers and ports."""
    def q(name):
        if name not in net_list.instances:
            cannot_run("register %s is not in the start netlist" % name)
        return MASK & ~net_list.net_word(net_list.instances[name][1]["QN"])

    def port(name):
        return cones.leaf_word("port:" + name)

    def inverted(word):
        return MASK & ~word

    scan_mode = port("scan_mode")
    core_reset_n = (scan_mode & port("rst_n")) | (inverted(scan_mode) & q("u_core_reset.second_stage$_DFF_P_"))
    apb_reset_n = (scan_mode & port("apb_presetn")) | (inverted(scan_mode) & q("u_apb_reset.second_stage$_DFF_P_"))
    last_sent = q("u_egress.last_sent$_SDFF_PP0_")
    respond = q("u_regs.u_status_req_sync.second_stage$_DFF_P_") & inverted(q("u_regs.status_ack$_DFFE_PP_"))
    searched_word = MASK
    for bit in range(10):
        value = q("u_regs.access_word[%d]$_DFFE_PP_" % bit)
        searched_word &= value if (0x013 >> bit) & 1 else inverted(value)
    complete = apb_reset_n & q("u_regs.status_waiting$_DFFE_PP_") & q("u_regs.u_core_running_sync.second_stage$_SDFF_PP0_") \
        & q("u_regs.status_req$_DFFE_PP_") & q("u_regs.u_status_ack_sync.second_stage$_DFF_P_")
    ingress = "u_ingress."
    return {
        "pix_tvalid": port("pix_tvalid"),
        "ready_n": inverted(q(ingress + "ready_q$_DFF_P_")),
        "gap0_n": inverted(q(ingress + "gap[0]$_DFFE_PP_")),
        "gap1_n": inverted(q(ingress + "gap[1]$_DFFE_PP_")),
        "gap2_n": inverted(q(ingress + "gap[2]$_DFFE_PP_")),
        "closing_n": inverted(q(ingress + "frame_closing$_DFFE_PP_")),
        "frame_open": q(ingress + "frame_open$_DFFE_PP_"),
        "core_reset_n": core_reset_n,
        "core_reset": inverted(core_reset_n),
        "last_sent": last_sent,
        "last_sent_n": inverted(last_sent),
        "respond": respond,
        "respond_n": inverted(respond),
        "searched_word_n": inverted(searched_word),
        "complete_n": inverted(complete),
    }


def read_liberty_caps(paths, masters):
    """Input pin capacitance in fF of the spare masters."""
    caps = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*capacitance\s*:\s*([\d.]+)", line)
                if match and cell in masters and pin and (cell, pin) not in caps:
                    caps[(cell, pin)] = float(match.group(1))
    return caps


def read_def_places(path, sizes):
    """Start cells' centres in um, and the DEF units."""
    places = {}
    units = None
    in_components = False
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = pattern.search(line)
            if match:
                name = match.group(1).replace("\\", "")
                width, height = sizes.get(match.group(2), (0.0, 0.0))
                places[name] = (int(match.group(3)) / units + width / 2, int(match.group(4)) / units + height / 2)
    if not units or not places:
        cannot_run("no placed cells in " + path)
    return places


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_spares(path):
    spares = []
    header = None
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if header is None:
            header = fields
            continue
        entry = dict(zip(header, fields))
        entry["x"] = float(entry["x"])
        entry["y"] = float(entry["y"])
        spares.append(entry)
    if not spares:
        cannot_run("no spares in " + path)
    return spares


def read_chains(path):
    chains = []
    for line in open(path):
        if line.startswith("#") or line.startswith("chain\t"):
            continue
        chain, position, clock, flop, inversion = line.split()
        chains.append((int(chain), int(position), clock, flop, int(inversion)))
    if not chains:
        cannot_run("no scan chains in " + path)
    return chains


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["taps", "choose"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        plan(args)
    except PlanError as error:
        print("plan: FAIL " + str(error))
        sys.exit(1)


def plan(args):
    directions = cones.read_lef_directions(args.lef)
    liberty = cones.read_liberty_functions(args.liberty)
    start = cones.Netlist(args.netlist, directions, liberty)
    sizes = read_lef_sizes(args.lef)
    places = read_def_places(args.def_path, sizes)
    spares = read_spares(args.spares)
    chains = read_chains(args.chains)
    caps = read_liberty_caps(args.liberty, {m for masters in MASTERS.values() for m in masters})
    os.makedirs(args.out, exist_ok=True)

    # Every driven net's word, then the nets of each function in either polarity
    for net in list(start.driver):
        start.net_word(net)
    by_word = collections.defaultdict(list)
    for net, word in start.words.items():
        instance, pin = start.driver[net]
        if instance == "port" or cones.TIE.match(start.instances[instance][0]):
            continue
        by_word[word].append(net)
    functions = functions_of(start)
    carriers = {}
    for name, word in functions.items():
        if bin(word).count("1") in (0, cones.WIDTH):
            cannot_run("function %s is constant on the random words" % name)
        carriers[name] = sorted(by_word.get(word, []))
        if not carriers[name]:
            raise PlanError("no net of the start netlist carries %s" % name)

    # The existing input of the read-data register, which the new logic takes over
    read_register, read_pin = DRIVES["read_next"]
    read_d = start.instances[read_register][1][read_pin]
    carriers["read_d21"] = [read_d]

    # Cross-check against the patched netlist: the new logic, simulated on the start words, must
    # give the next state of each new register and of the read-data bit
    check_against_patched(args.patched, directions, liberty, start, functions, read_d)

    def region_point(region):
        points = [places[name] for name in REGION_OF[region]]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Scan links that a spare flop can take: a clk chain flop whose scan input a hold buffer drives
    # alone. The spare goes in ahead of that flop, with a spare hold buffer after it as the link had.
    chain_of = {flop: (chain, position, clock, inversion) for chain, position, clock, flop, inversion in chains}
    sink_count = collections.Counter(net for cell, pins in start.instances.values() for net in pins.values())
    link_on_leaf = collections.defaultdict(list)
    for flop, (chain, position, clock, inversion) in chain_of.items():
        if clock != "clk" or flop not in start.instances or flop not in places:
            continue
        pins = start.instances[flop][1]
        driver = start.driver.get(pins["SI"], ("port", ""))[0]
        if driver != "port" and start.instances[driver][0].startswith("HB") and sink_count[pins["SI"]] == 2:
            link_on_leaf[pins["CLK"]].append(flop)

    # Spares: the nearest free one of each function to its region, in the order of GATES. A flop
    # must stand on a free-running leaf of clk that has a link within LINK_REACH.
    used = {}
    taken = set()
    links = {}
    points = net_points(start, places)
    for gate, function, inputs in GATES:
        point = region_point(GATE_REGION.get(gate, "ingress"))
        if gate in GATE_NEAR:
            point = min((distance(p, point), p) for net in carriers[GATE_NEAR[gate]] for p in points[net])[1]
        best = None
        for spare in spares:
            if spare["name"] in taken or spare["master"] not in MASTERS[function]:
                continue
            link = None
            if function == "flop":
                if spare["gate"] != "-":
                    continue
                reach = [(distance(places[flop], (spare["x"], spare["y"])), flop) for flop in link_on_leaf[spare["leaf"]]]
                reach = [entry for entry in reach if entry[0] <= LINK_REACH]
                if not reach:
                    continue
                link = min(reach)[1]
            rank = (distance(point, (spare["x"], spare["y"])), MASTERS[function].index(spare["master"]))
            if best is None or rank < best[0]:
                best = (rank, spare, link)
        if best is None:
            raise PlanError("no free spare for %s (%s)" % (gate, function))
        used[gate] = best[1]
        taken.add(best[1]["name"])
        if function == "flop":
            links[gate] = best[2]
            hold = min((distance((c["x"], c["y"]), places[best[2]]), c["name"], c) for c in spares
                       if c["name"] not in taken and c["master"] in MASTERS["hold"])
            used[gate + "_link"] = hold[2]
            taken.add(hold[1])

    if args.step == "taps":
        write_taps(args.out, start, places, used, carriers, caps)
        return
    choose(args.out, start, places, used, carriers, caps, links, chains, read_d, functions)


def gate_inputs():
    """Every (gate, pin, source) where the source is a tapped function."""
    for gate, function, inputs in GATES:
        for pin, source in inputs:
            if source not in {name for name, _, _ in GATES} and "/" not in source:
                yield gate, pin, source


def net_points(start, places):
    """Cell centres on each net, for distances."""
    points = collections.defaultdict(list)
    for instance, (cell, pins) in start.instances.items():
        if instance not in places:
            continue
        for pin, net in pins.items():
            points[net].append(places[instance])
    return points


def write_taps(out, start, places, used, carriers, caps):
    points = net_points(start, places)
    with open(os.path.join(out, "taps.tsv"), "w") as handle:
        handle.write("# Candidate taps of the stall flag fix, written by eco/stall/plan.py: load in fF of each branch\n")
        handle.write("function\tnet\tgate\tpin\tdistance_um\tload_ff\n")
        for gate, pin, source in gate_inputs():
            spare = used[gate]
            pin_cap = caps.get((spare["master"], pin))
            if pin_cap is None:
                cannot_run("no capacitance for %s/%s" % (spare["master"], pin))
            for net in carriers[source]:
                reach = min(distance(p, (spare["x"], spare["y"])) for p in points[net])
                load = pin_cap + WIRE_FF_PER_UM * reach
                handle.write("%s\t%s\t%s\t%s\t%.2f\t%.3f\n" % (source, net, gate, pin, reach, load))
    print("plan: candidate taps written to %s/taps.tsv" % out)


def check_against_patched(path, directions, liberty, start, functions, read_d):
    patched = cones.Netlist(path, directions, liberty)
    words = dict(functions)
    words["read_d21"] = start.net_word(read_d)
    # The new flops' present state as the patched netlist's registers hold it (Q, true value)
    state = {}
    for flop, (register, inverted_storage) in PATCHED.items():
        matches = [name for name in patched.instances if name.startswith(register + "$") or name == register]
        if len(matches) != 1:
            cannot_run("register %s matches %d cells of the patched netlist" % (register, len(matches)))
        value = MASK & ~patched.net_word(patched.instances[matches[0]][1]["QN"])
        state[flop] = (matches[0], value, inverted_storage)
        words[flop + "/QN"] = value if inverted_storage else MASK & ~value
    evaluate = {"buf": lambda a: a, "nand2": lambda a, b: MASK & ~(a & b), "nor2": lambda a, b: MASK & ~(a | b), "inv": lambda a: MASK & ~a,
                "aoi22": lambda a1, a2, b1, b2: MASK & ~((a1 & a2) | (b1 & b2)),
                "oai22": lambda a1, a2, b1, b2: MASK & ~((a1 | a2) & (b1 | b2))}
    for gate, function, inputs in GATES:
        if function == "flop":
            register, value, inverted_storage = state[gate]
            expected = patched.net_word(patched.instances[register][1]["D"])
            got = words[inputs[0][1]]
            if inverted_storage:
                got = MASK & ~got
            if got != expected:
                raise PlanError("the new logic of %s differs from %s of the patched netlist" % (gate, register))
            continue
        words[gate] = evaluate[function](*[words[source] for _, source in inputs])
    register = "u_regs.read_data[21]"
    matches = [name for name in patched.instances if name.startswith(register + "$")]
    if len(matches) != 1 or words["read_next"] != patched.net_word(patched.instances[matches[0]][1]["D"]):
        raise PlanError("the new read-data input differs from the patched netlist's")
    print("plan: the new logic gives the patched netlist's next state of the three flags and of read_data[21]")


OUTPUT_PIN = {"flop": "QN", "hold": "Y"}


def read_timed(path):
    rows = []
    header = None
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if header is None:
            header = fields
            continue
        row = dict(zip(header, fields))
        for key in ("load_ff", "setup", "setup_loaded", "hold", "hold_loaded", "lumped"):
            row[key] = float(row[key]) if row[key] != "inf" else 1e9
        rows.append(row)
    if not rows:
        cannot_run("no timed taps in " + path)
    return rows


def choose(out, start, places, used, carriers, caps, links, chains, read_d, functions):
    timed = read_timed(os.path.join(out, "taps_timed.tsv"))

    # Each tapped pin takes the candidate with the least load that keeps the setup margin. A net takes
    # one branch at most, since each candidate was timed with its own branch alone.
    taps = {}
    for gate, pin, source in gate_inputs():
        rows = [row for row in timed if row["gate"] == gate and row["pin"] == pin and row["function"] == source]
        if not rows:
            cannot_run("no timed candidate for %s/%s" % (gate, pin))
        taken = {row["net"] for row in taps.values()}
        good = [row for row in rows if row["setup_loaded"] >= TAP_SETUP_MARGIN and row["net"] not in taken]
        if not good:
            raise PlanError("no net carrying %s keeps %.0f ps of setup with the branch to %s/%s" % (
                source, TAP_SETUP_MARGIN, gate, pin))
        taps[(gate, pin)] = min(good, key=lambda row: (row["load_ff"], -row["setup_loaded"]))

    # Connections: every input of a used spare, its output, and the start pins that change
    gate_names = {name for name, _, _ in GATES}
    connections = []
    tapped = set()
    whole = set()
    new_nets = set()

    def source_net(gate, pin, source):
        if source in gate_names:
            return "stall_" + source
        if "/" in source:
            return "stall_" + source.split("/")[0]
        net = taps[(gate, pin)]["net"]
        tapped.add(net)
        return net

    for gate, function, inputs in GATES:
        spare = used[gate]
        for pin, source in inputs:
            connections.append((spare["name"], pin, source_net(gate, pin, source)))
        output = OUTPUT_PIN.get(function, "Y")
        connections.append((spare["name"], output, "stall_" + gate))
        new_nets.add("stall_" + gate)
        for entry in spare["inputs"].split(","):
            if entry and entry.split("=")[0] in [pin for pin, _ in inputs]:
                whole.add(entry.split("=", 1)[1])
    register, register_pin = DRIVES["read_next"]
    connections.append((register, register_pin, "stall_read_next"))
    whole.add(read_d)

    # Scan links: A -> old hold buffer -> (spare -> spare hold buffer)... -> B
    chain_of = {flop: [chain, position, clock, inversion] for chain, position, clock, flop, inversion in chains}
    link_into = {}
    inserted = collections.defaultdict(list)
    for gate, function, inputs in GATES:
        if function != "flop":
            continue
        flop = links[gate]
        spare = used[gate]
        hold = used[gate + "_link"]
        upstream = link_into.get(flop, start.instances[flop][1]["SI"])
        if flop not in link_into:
            whole.add(upstream)
        connections.append((spare["name"], "SI", upstream))
        connections.append((hold["name"], "A", "stall_" + gate))
        connections.append((hold["name"], "Y", "stall_%s_scan" % gate))
        new_nets.add("stall_%s_scan" % gate)
        connections.append((flop, "SI", "stall_%s_scan" % gate))
        link_into[flop] = "stall_%s_scan" % gate
        for entry in spare["inputs"].split(",") + hold["inputs"].split(","):
            if entry and entry.split("=")[0] in ("SI", "A"):
                whole.add(entry.split("=", 1)[1])
        inserted[flop].append(spare["name"])

    # The chain listing with each spare ahead of its link's flop; the inversion of that flop and of
    # every later one in its chain flips once for each spare ahead of it
    by_chain = collections.defaultdict(list)
    for chain, position, clock, flop, inversion in chains:
        by_chain[chain].append([flop, clock, inversion])
    new_chains = []
    for chain in sorted(by_chain):
        flips = 0
        entries = []
        for flop, clock, inversion in by_chain[chain]:
            for spare_name in inserted.get(flop, []):
                entries.append([spare_name, "clk", inversion ^ (flips & 1)])
                flips += 1
            entries.append([flop, clock, inversion ^ (flips & 1)])
        for position, (flop, clock, inversion) in enumerate(entries):
            new_chains.append((chain, position, clock, flop, inversion))

    # The read-data register's old input keeps no branch of its own: it loses that register's pin.
    tapped -= whole
    write_plan(out, used, connections, tapped, whole, new_nets, taps, links, new_chains, start, places)


def write_plan(out, used, connections, tapped, whole, new_nets, taps, links, new_chains, start, places):
    points = net_points(start, places)
    anchors = {}
    for net in sorted(tapped):
        anchors[net] = None
    with open(os.path.join(out, "plan.tcl"), "w") as handle:
        handle.write("# Plan of the stall flag fix, written by eco/stall/plan.py\n")
        handle.write("set stall_cells {\n")
        for gate, spare in sorted(used.items(), key=lambda item: item[1]["name"]):
            handle.write("    {%s %s %s}\n" % (spare["name"], spare["master"], gate))
        handle.write("}\nset stall_connections {\n")
        for instance, pin, net in connections:
            handle.write("    {{%s} %s %s}\n" % (instance, pin, net))
        handle.write("}\nset stall_new_nets {%s}\n" % " ".join(sorted(new_nets)))
        handle.write("set stall_tapped_nets {%s}\n" % " ".join(sorted(tapped)))
        handle.write("set stall_whole_nets {%s}\n" % " ".join(sorted(whole)))
    with open(os.path.join(out, "changed_nets.txt"), "w") as handle:
        handle.write("# Nets of the stall flag fix, written by eco/stall/plan.py: new, tapped (the branch is\n")
        handle.write("# routed and the wiring kept) and whole (rerouted whole, since a pin left the net)\n")
        for kind, nets in (("new", new_nets), ("tapped", tapped), ("whole", whole)):
            for net in sorted(nets):
                handle.write("%s\t%s\n" % (net, kind))
    with open(os.path.join(out, "scan_chains.txt"), "w") as handle:
        handle.write("# Scan chains of the tce macro after the stall flag fix, written by eco/stall/plan.py.\n")
        handle.write("# Chain c runs from scan_in[c] to scan_out[c]. A flop holds the bit shifted in at scan_in\n")
        handle.write("# inverted when its inversion is 1. scan_out carries the last flop's QN (gated by scan_mode), so it\n")
        handle.write("# is inverted when the chain's length is odd.\n")
        handle.write("chain\tposition\tclock\tflop\tinversion\n")
        for entry in new_chains:
            handle.write("%d\t%d\t%s\t%s\t%d\n" % entry)
    with open(os.path.join(out, "plan.txt"), "w") as handle:
        handle.write("Stall flag fix on release 1.2's spares, written by eco/stall/plan.py\n\n")
        handle.write("spares used: %d\n" % len(used))
        by_function = collections.Counter(spare["function"] for spare in used.values())
        for function, count in sorted(by_function.items()):
            handle.write("  %s %d\n" % (function, count))
        handle.write("nets: %d new, %d tapped, %d rerouted whole, %d in all\n" % (
            len(new_nets), len(tapped), len(whole), len(new_nets) + len(tapped) + len(whole)))
        handle.write("\ncells\n")
        for gate, spare in sorted(used.items(), key=lambda item: item[0]):
            handle.write("  %-18s %-30s %-22s %7.2f %7.2f\n" % (gate, spare["name"], spare["master"], spare["x"], spare["y"]))
        handle.write("\ntaps (slack in ps at SS setup and FF hold, before and with the branch's estimated load)\n")
        handle.write("  %-16s %-14s %-20s %6s %8s %8s %8s %8s\n" % ("function", "net", "pin", "load", "setup", "loaded",
                                                               "hold", "loaded"))
        for (gate, pin), row in sorted(taps.items()):
            handle.write("  %-16s %-14s %-20s %6.2f %8.2f %8.2f %8.2f %8.2f\n" % (
                row["function"], row["net"], "%s/%s" % (gate, pin), row["load_ff"], row["setup"], row["setup_loaded"],
                row["hold"], row["hold_loaded"]))
        handle.write("\nscan links\n")
        for gate, flop in sorted(links.items()):
            handle.write("  %s (%s) ahead of %s, hold buffer %s\n" % (gate, used[gate]["name"], flop,
                                                                     used[gate + "_link"]["name"]))
        handle.write("\nrerouted whole: %s\n" % " ".join(sorted(whole)))
    # Objects of the slack report: every changed net, the pins of the used flops, the start flops after
    # the new scan links and the read-data register
    def escaped(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    with open(os.path.join(out, "report_objects.tsv"), "w") as handle:
        for net in sorted(new_nets) + sorted(tapped) + sorted(whole):
            handle.write("net\t%s\n" % escaped(net))
        for gate, spare in sorted(used.items()):
            if spare["function"] == "flop":
                for pin in ("D", "SI"):
                    handle.write("pin\t%s/%s\n" % (escaped(spare["name"]), pin))
        for gate, flop in sorted(links.items()):
            handle.write("pin\t%s/SI\n" % escaped(flop))
        register, pin = DRIVES["read_next"]
        handle.write("pin\t%s/%s\n" % (escaped(register), pin))
    print(open(os.path.join(out, "plan.txt")).read())


if __name__ == "__main__":
    main()
