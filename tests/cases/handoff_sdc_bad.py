#!/usr/bin/env python3
"""Write two broken copies of a hand-off SDC: one without the create_clock of apb_pclk, and one
where pix_tvalid has lost its input budget.

Usage: handoff_sdc_bad.py GOOD.sdc OUT_DIR
"""
import os
import re
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: handoff_sdc_bad.py GOOD.sdc OUT_DIR")
        return 2
    good = open(sys.argv[1]).read().split("\n")
    out_dir = sys.argv[2]

    no_clock = [line for line in good if not line.startswith("create_clock -name apb_pclk ")]

    no_budget = []
    for line in good:
        match = re.match(r"^(set_input_delay .*\[get_ports \{)([^}]*)(\}\])$", line)
        if match:
            ports = [port for port in match.group(2).split() if port != "pix_tvalid"]
            if not ports:
                continue
            line = match.group(1) + " ".join(ports) + match.group(3)
        no_budget.append(line)

    if len(no_clock) == len(good) or no_budget == good:
        print("handoff_sdc_bad: %s has no create_clock of apb_pclk or no input budget of pix_tvalid" % sys.argv[1])
        return 2
    for name, lines in (("no_clock.sdc", no_clock), ("no_budget.sdc", no_budget)):
        with open(os.path.join(out_dir, name), "w") as handle:
            handle.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
