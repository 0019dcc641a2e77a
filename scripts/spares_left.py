#!/usr/bin/env python3
"""Table of the spare cells left after release 1.3's fix, by function and by the region they serve.

Each start register belongs to its nearest cluster (Manhattan distance), and a cluster's region is
the unit that owns most of its registers. The lanes and the candidate unit share u_search, so its
registers are split by their second name.

Usage: spares_left.py --spares SPARES.txt --clusters CLUSTERS.tsv --registers REGISTERS.tsv --out TABLE.rst
                      [--document DOC.rst]

With --document, the table between the document's two marker comments must be the one written, or
the script fails.
"""
import argparse
import collections
import sys

FUNCTIONS = ["inv", "nand2", "nor2", "buf", "aoi22", "oai22", "xor2", "xnor2", "hold", "flop"]
HEADINGS = ["INV", "NAND2", "NOR2", "BUF", "AOI22", "OAI22", "XOR2", "XNOR2", "Hold", "Flop"]
TIES = ("tiehi", "tielo")

REGIONS = [
    ("ingress", "Ingress, conversion, reuse"),
    ("history", "History banks"),
    ("queue", "Queue RAMs"),
    ("candidate", "Read window and candidate unit"),
    ("lanes", "Lanes"),
    ("egress", "Winner, packer and egress"),
    ("apb", "APB registers"),
]
UNIT_REGIONS = {
    "u_ingress": "ingress", "u_csc": "ingress", "u_reuse": "ingress", "u_stats": "ingress", "u_frame": "ingress",
    "u_hist": "history", "u_queue": "queue", "u_egress": "egress",
    "u_regs": "apb", "u_core_reset": "apb", "u_apb_reset": "apb",
}
BEGIN = ".. spares left: begin"
END = ".. spares left: end"
LANE_NAMES = ("g_lane", "lane_palettes", "stage_endpoints", "best_endpoints", "g_whole")


class CannotRun(Exception):
    pass


def read_table(path, columns):
    rows = []
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                missing = [column for column in columns if column not in header]
                if missing:
                    raise CannotRun("%s has no column %s" % (path, ", ".join(missing)))
                continue
            if len(fields) != len(header):
                raise CannotRun("%s:%d has %d fields, not %d" % (path, number, len(fields), len(header)))
            rows.append(dict(zip(header, fields)))
    if header is None or not rows:
        raise CannotRun("%s has no rows" % path)
    return rows


def region_of(register):
    parts = register.split(".")
    unit = parts[0]
    if unit == "u_search":
        second = parts[1] if len(parts) > 1 else ""
        return "lanes" if second.startswith(LANE_NAMES) else "candidate"
    if unit not in UNIT_REGIONS:
        raise CannotRun("register %s is in no known unit" % register)
    return UNIT_REGIONS[unit]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spares", required=True)
    parser.add_argument("--clusters", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--document")
    args = parser.parse_args()

    clusters = read_table(args.clusters, ["cluster", "kind", "x", "y"])
    places = [(row["cluster"], float(row["x"]), float(row["y"])) for row in clusters]
    registers = read_table(args.registers, ["name", "x", "y"])
    spares = read_table(args.spares, ["name", "function", "cluster", "kind", "use"])

    # Registers to their nearest cluster
    votes = collections.defaultdict(collections.Counter)
    for register in registers:
        x, y = float(register["x"]), float(register["y"])
        nearest = min(places, key=lambda place: abs(place[1] - x) + abs(place[2] - y))[0]
        votes[nearest][region_of(register["name"])] += 1
    cluster_region = {}
    for name, _, _ in places:
        if not votes[name]:
            raise CannotRun("cluster %s is nearest to no register" % name)
        cluster_region[name] = votes[name].most_common(1)[0][0]

    # Spares left, by region and function
    left = collections.defaultdict(collections.Counter)
    used = collections.Counter()
    for spare in spares:
        function = spare["function"]
        if function in TIES:
            continue
        if function not in FUNCTIONS:
            raise CannotRun("spare %s has an unknown function %s" % (spare["name"], function))
        if spare["cluster"] not in cluster_region:
            raise CannotRun("spare %s is in cluster %s, which the plan does not list" % (spare["name"], spare["cluster"]))
        if spare["use"] != "-":
            used[function] += 1
            continue
        left[cluster_region[spare["cluster"]]][function] += 1

    clusters_by_region = collections.Counter(cluster_region.values())
    heading = ["Region", "Clusters"] + HEADINGS
    rows = []
    for key, title in REGIONS:
        rows.append([title, str(clusters_by_region[key])] + [str(left[key][function]) for function in FUNCTIONS])
    total = collections.Counter()
    for key, _ in REGIONS:
        total.update(left[key])
    rows.append(["All", str(len(places))] + [str(total[function]) for function in FUNCTIONS])
    rows.append(["Used by release 1.3", ""] + [str(used[function]) if used[function] else "" for function in FUNCTIONS])

    widths = [max(len(row[column]) for row in [heading] + rows) for column in range(len(heading))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    text = [".. Generated by scripts/spares_left.py from release 1.3's spare listing and release 1.2's",
            "   cluster plan and register survey (make stall-spares-left). Do not edit.", "",
            rule, line(heading), rule] + [line(row) for row in rows[:-2]] + [rule] + [line(row) for row in rows[-2:]] + [rule]
    with open(args.out, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("spares_left: %d spares left in %d clusters over %d regions, %d used"
          % (sum(total.values()), len(places), len(REGIONS), sum(used.values())))
    if args.document:
        compare(args.document, text)


def compare(document, text):
    lines = open(document).read().split("\n")
    if lines.count(BEGIN) != 1 or lines.count(END) != 1:
        raise CannotRun("%s needs one '%s' and one '%s' line" % (document, BEGIN, END))
    start, end = lines.index(BEGIN), lines.index(END)
    block = [line for line in lines[start + 1:end]]
    while block and not block[0].strip():
        block.pop(0)
    while block and not block[-1].strip():
        block.pop()
    if block != text:
        for number, (old, new) in enumerate(zip(block + [""] * len(text), text + [""] * len(block))):
            if old != new:
                print("spares_left: %s line %d: '%s', written '%s'" % (document, start + 2 + number, old, new))
                break
        print("spares_left: FAIL, the table in %s differs from the build" % document)
        sys.exit(1)
    print("spares_left: PASS, the table in %s matches the build" % document)


if __name__ == "__main__":
    try:
        main()
    except (CannotRun, OSError, ValueError) as error:
        print("spares_left: cannot run: %s" % error, file=sys.stderr)
        sys.exit(1)
