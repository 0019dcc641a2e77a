#!/usr/bin/env python3
"""Bad input of the scan check: a spare flop put to use off the scan chains.

Usage: scan_spare_used.py STITCHED.v scan_chains.txt OUT_DESIGN OUT_LISTING [SPARE_LISTING]

With a spare listing, the first listed spare flop takes a live net on D and the listing is copied.
Without one, a spare flop is added beside a clk chain flop, on that flop's clock leaf and scan
enable, with its scan input on a new tie and its D on the chain flop's output, and a one-row
listing is written for it.
"""
import sys

# Keep the source tree free of a bytecode cache for the sibling case.
sys.dont_write_bytecode = True
from scan_dropped_flop import fail, pin_span, read_rows, rewire

SPARE_COLUMNS = "name\tmaster\tfunction\tcluster\tkind\tx\ty\tinputs\tdont_touch\tleaf\tgate\n"
ADDED_CLUSTER = "c00_00"


def plain(net):
    return net.strip().lstrip("\\")


def main():
    design, chain_list, out_design, out_listing = sys.argv[1:5]
    listing = sys.argv[5] if len(sys.argv) > 5 else ""
    if not design.endswith(".v"):
        fail("%s is not a netlist" % design)
    _, rows = read_rows(chain_list)
    clk_rows = [row for row in rows if row[2] == "clk"]
    if not clk_rows:
        fail("no clk chain in %s" % chain_list)
    anchor = clk_rows[len(clk_rows) // 2][3]
    text = open(design).read()
    live = pin_span(text, anchor, "QN")[1]

    # A listed spare takes the live net on D
    if listing:
        lines = open(listing).readlines()
        flops = [line.split("\t")[0] for line in lines
                 if not line.startswith("#") and line.split("\t")[2:3] == ["flop"]]
        if not flops:
            fail("no spare flop in %s" % listing)
        spare = flops[0]
        text = rewire(text, [(spare, "D", live)])
        with open(out_design, "w") as handle:
            handle.write(text)
        with open(out_listing, "w") as handle:
            handle.write("# Bad input of the scan check, copied by tests/cases/scan_spare_used.py\n")
            handle.writelines(lines)
        print("scan_spare_used: listed spare used: %s, D on %s" % (spare, plain(live)))
        return

    # Otherwise a spare flop and its tie are added before the end of the module.
    spare = "spare_%s_flop1" % ADDED_CLUSTER
    tie = "spare_%s_tielo1" % ADDED_CLUSTER
    tie_net = tie + "_L"
    pins = {"CLK": pin_span(text, anchor, "CLK")[1], "D": live, "SE": pin_span(text, anchor, "SE")[1], "SI": tie_net}
    master = "SDFHx1_ASAP7_75t_L"
    added = (" wire %s;\n TIELOx1_ASAP7_75t_L %s (.L(%s));\n %s %s (%s,\n    .QN());\n" % (
        tie_net, tie, tie_net, master, spare, ",\n    ".join(".%s(%s)" % (pin, net) for pin, net in sorted(pins.items()))))
    end = text.rindex("endmodule")
    text = text[:end] + added + text[end:]
    with open(out_design, "w") as handle:
        handle.write(text)
    with open(out_listing, "w") as handle:
        handle.write("# Bad input of the scan check, written by tests/cases/scan_spare_used.py\n")
        handle.write("# The netlist gives no place, so the spare is listed at the origin.\n")
        handle.write(SPARE_COLUMNS)
        inputs = ",".join("%s=%s" % (pin, plain(net)) for pin, net in sorted(pins.items()))
        handle.write("\t".join([spare, master, "flop", ADDED_CLUSTER, "full", "0.000", "0.000", inputs, "1",
                                 plain(pins["CLK"]), "-"]) + "\n")
    print("scan_spare_used: spare added and used: %s, D on %s" % (spare, plain(live)))


if __name__ == "__main__":
    main()
