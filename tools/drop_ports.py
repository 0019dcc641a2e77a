#!/usr/bin/env python3
"""Turn the named output ports of a flat netlist into plain wires, for the equivalence check."""
import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit("drop_ports: no module header")
ports = [p.strip() for p in header.group(1).split(",")]
kept = [p for p in ports if p.split("[")[0].strip() not in names]
if len(kept) == len(ports):
    sys.exit("drop_ports: none of %s is a port" % ", ".join(sorted(names)))
text = text[: header.start(1)] + ", ".join(kept) + text[header.end(1):]
for name in names:
    text, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(name), r"wire\1", text)
    if count != 1:
        sys.exit("drop_ports: no single declaration of %s" % name)
sys.stdout.write(text)
