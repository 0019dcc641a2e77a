#!/usr/bin/env python3
"""Hold a clock tree's arrivals to the specification's insertion, skew and port-register limits.

Usage: check_clock.py CLOCK_ARRIVALS.tsv [PERIOD_PS]
Exit 0 when every limit is met, 1 when one is missed, 2 when the table can't be read.
"""
import sys

CLOCK = "clk"
PERIOD_PS = 673.4
INSERTION_MAX_PS = 380.0
SKEW_MAX_PS = 60.0
PORT_OFFSET_SHARE = 0.05


def fail_to_read(message):
    print("check_clock: cannot run: " + message)
    sys.exit(2)


def read_arrivals(path):
    rows = []
    header = None
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if header is None:
            header = fields
            if header != ["clock", "pin", "kind", "port", "arrival_ps"]:
                fail_to_read("unexpected header in %s: %s" % (path, line.strip()))
            continue
        if len(fields) != 5 or fields[2] not in ("register", "macro") or fields[3] not in ("0", "1"):
            fail_to_read("line %d of %s: %s" % (number, path, line.strip()))
        rows.append((fields[0], fields[1], fields[2], fields[3] == "1", float(fields[4])))
    if header is None:
        fail_to_read("no header in " + path)
    return rows


def main():
    if len(sys.argv) not in (2, 3):
        fail_to_read("usage: check_clock.py CLOCK_ARRIVALS.tsv [PERIOD_PS]")
    period = float(sys.argv[2]) if len(sys.argv) == 3 else PERIOD_PS
    port_offset_max = PORT_OFFSET_SHARE * period
    rows = read_arrivals(sys.argv[1])
    registers = [r for r in rows if r[0] == CLOCK and r[2] == "register"]
    macros = [r for r in rows if r[0] == CLOCK and r[2] == "macro"]
    ports = [r for r in registers if r[3]]
    if not registers or not ports:
        fail_to_read("no %s registers%s in the table" % (CLOCK, "" if registers else " at all") + ("" if registers else ""))
    arrivals = [r[4] for r in registers]
    mean = sum(arrivals) / len(arrivals)
    insertion = max(r[4] for r in registers + macros)
    skew = max(arrivals) - min(arrivals)
    results = []

    def check(name, passed, figure):
        results.append(passed)
        print("%-4s %-26s %s" % ("PASS" if passed else "FAIL", name, figure))

    print("%s: %d registers, %d RAM clock pins, %d port registers, mean arrival %.1f ps"
          % (CLOCK, len(registers), len(macros), len(ports), mean))
    check("insertion", insertion <= INSERTION_MAX_PS, "%.1f ps, at most %.0f" % (insertion, INSERTION_MAX_PS))
    check("skew", skew <= SKEW_MAX_PS, "%.1f ps (%.1f to %.1f), at most %.0f" % (skew, min(arrivals), max(arrivals), SKEW_MAX_PS))
    offsets = sorted(((r[4] - mean, r[1]) for r in ports), key=lambda item: -abs(item[0]))
    outside = [item for item in offsets if abs(item[0]) > port_offset_max]
    check("port register offsets", not outside, "%d of %d within %.1f ps of the mean, worst %+.1f ps at %s"
          % (len(ports) - len(outside), len(ports), port_offset_max, offsets[0][0], offsets[0][1]))
    for offset, pin in outside[:10]:
        print("     %+.1f ps  %s" % (offset, pin))
    if macros:
        print("RAM clock pins from %.1f to %.1f ps" % (min(r[4] for r in macros), max(r[4] for r in macros)))
    print("check_clock: %d of %d checks pass" % (sum(results), len(results)))
    return 0 if all(results) else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        fail_to_read("%s: %s" % (type(error).__name__, error))
