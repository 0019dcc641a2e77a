#!/usr/bin/env python3
"""Area left for spare cells in a final layout under a utilization ceiling, in um2."""
import argparse
import importlib.util
import os
import sys

# The floorplan check's own reading of the layout, so that the budget counts exactly what it counts
sys.dont_write_bytecode = True
spec = importlib.util.spec_from_file_location(
    "check_floorplan", os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../scripts/check_floorplan.py"))
check_floorplan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(check_floorplan)


def cannot_run(message):
    print("spare_budget: cannot run: " + message)
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--ceiling", type=float, required=True, help="utilization ceiling, such as 0.75")
    parser.add_argument("--reserve", type=float, required=True, help="area kept back, in um2")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if "FLOW_HOME" not in os.environ:
        cannot_run("FLOW_HOME is not set, so the kit's LEF can't be found")
    settings = check_floorplan.read_settings(args.settings)
    design = check_floorplan.read_def(args.def_path)
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(folder, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour) for flavour in settings["cell_flavours"]]
    lefs += [os.path.join(folder, master + ".lef") for master in settings["macro_masters"]]
    sizes = check_floorplan.read_lef_sizes(lefs)

    # Core and placed area as the floorplan check takes them: fill and decaps left out
    dbu = design["dbu"]
    die_x0, die_y0, die_x1, die_y1 = (value / dbu for value in design["die"])
    margin = float(settings["core_margin"][0])
    core_area = (die_x1 - die_x0 - 2 * margin) * (die_y1 - die_y0 - 2 * margin)
    placed = 0.0
    for master, *_ in design["components"].values():
        if master not in sizes:
            cannot_run("no LEF size for " + master)
        if not master.startswith(("FILLER", "DECAP")):
            placed += sizes[master][0] * sizes[master][1]

    budget = args.ceiling * core_area - placed - args.reserve
    with open(args.out, "w") as handle:
        handle.write("%.3f\n" % budget)
    print("spare_budget: core %.1f um2, placed %.1f um2 (%.2f%%), ceiling %.0f%% (%.1f um2), reserve %.1f um2, "
          "budget %.1f um2 (%.2f%% of the core)" % (
              core_area, placed, 100 * placed / core_area, 100 * args.ceiling, args.ceiling * core_area, args.reserve,
              budget, 100 * budget / core_area))
    return 0


if __name__ == "__main__":
    sys.exit(main())
