#!/usr/bin/env python3
"""Bad input of the views check: one setup arc 20 ps late, and no stated latency for apb_pclk.

Usage: view_skew_arc.py VIEW.lib PIN OUT.lib
"""
import re
import sys

SHIFT_PS = 20.0


def group_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("view_skew_arc: unbalanced braces")


def main():
    view, pin, out = sys.argv[1:4]
    text = open(view).read()

    # Setup arc of the pin: every value of its constraint tables moves by SHIFT_PS
    match = re.search(r"\bpin\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(pin), text)
    if not match:
        sys.exit("view_skew_arc: no pin %s in %s" % (pin, view))
    pin_end = group_end(text, match.end() - 1)
    body = text[match.end():pin_end]
    setup = re.search(r"timing_type\s*:\s*setup_rising\s*;", body)
    if not setup:
        sys.exit("view_skew_arc: %s has no setup arc" % pin)
    timing_start = body.rfind("timing", 0, setup.start())
    timing_end = group_end(body, body.index("{", timing_start))

    def shift_row(row):
        return '"%s"' % ",".join("%.5f" % (float(v) + SHIFT_PS) for v in row.group(1).split(","))

    def shift(values):
        return re.sub(r'"([^"]*)"', shift_row, values.group(0))

    arc = re.sub(r'values\s*\(.*?\)', shift, body[timing_start:timing_end], flags=re.S)
    body = body[:timing_start] + arc + body[timing_end:]
    text = text[:match.end()] + body + text[pin_end:]

    # Clock latency of apb_pclk: its clock tree path groups go
    match = re.search(r"\bpin\s*\(\s*\"?apb_pclk\"?\s*\)\s*\{", text)
    pin_end = group_end(text, match.end() - 1)
    body = text[match.end():pin_end]
    removed = 0
    while True:
        found = re.search(r"timing\s*\(\s*\)\s*\{[^{}]*?timing_type\s*:\s*(min|max)_clock_tree_path", body)
        if not found:
            break
        body = body[:found.start()] + body[group_end(body, body.index("{", found.start())):]
        removed += 1
    if removed == 0:
        sys.exit("view_skew_arc: apb_pclk states no latency to remove")
    text = text[:match.end()] + body + text[pin_end:]

    with open(out, "w") as handle:
        handle.write(text)
    print("view_skew_arc: setup of %s moved by %.0f ps, %d latency groups of apb_pclk removed" % (pin, SHIFT_PS, removed))


if __name__ == "__main__":
    main()
