#!/usr/bin/env python3
"""Put the fix's routed nets into the patched DEF: new nets and nets rerouted whole take their routed
wiring, and a tapped net keeps its own wiring with its branch's added.

Usage: splice.py PATCHED.def ROUTED.def CHANGED_NETS.txt OUT.def
"""
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "spares"))
from splice import entries, sections  # noqa: E402


def routing(entry):
    """The paths of a net's entry, after '+ ROUTED' and before its closing ';'."""
    match = re.search(r"\+ ROUTED (.*?)\s*;\s*$", entry, re.S)
    return match.group(1) if match else None


def main():
    if len(sys.argv) != 5:
        print(__doc__)
        return 2
    patched = open(sys.argv[1]).read()
    routed = open(sys.argv[2]).read()
    kinds = dict(line.split() for line in open(sys.argv[3]) if line.strip() and not line.startswith("#"))

    start, end = sections(routed, "NETS")
    routed_nets, _ = entries(routed[start.end():end])
    start, end = sections(patched, "NETS")
    patched_nets, order = entries(patched[start.end():end])
    spliced = {}
    for name, kind in sorted(kinds.items()):
        source = routed_nets.get(name + "__branch" if kind == "tapped" else name)
        if source is None or name not in patched_nets:
            print("splice: net %s is missing from a DEF" % name)
            return 1
        paths = routing(source)
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", source.split("+")[0]))
        if paths is None and not (kind == "whole" and pins < 2):
            print("splice: net %s was not routed" % name)
            return 1
        if kind == "tapped":
            own = patched_nets[name]
            if routing(own) is None:
                print("splice: tapped net %s has no wiring of its own" % name)
                return 1
            spliced[name] = re.sub(r"\s*;\s*$", "\n      NEW " + paths + " ;", own)
        else:
            spliced[name] = source
    body = "\n".join(spliced.get(name, patched_nets[name]) for name in order)
    text = patched[:start.end()] + body + patched[end:]

    # Vias that the router made for the new wires
    if re.search(r"^VIAS \d+ ;", routed, re.M):
        start, end = sections(routed, "VIAS")
        routed_vias, _ = entries(routed[start.end():end])
        patched_vias = {}
        if re.search(r"^VIAS \d+ ;", text, re.M):
            start, end = sections(text, "VIAS")
            patched_vias, _ = entries(text[start.end():end])
        new_vias = [routed_vias[name] for name in sorted(routed_vias) if name not in patched_vias]
        if new_vias:
            print("splice: the router made %d vias that the patched DEF lacks" % len(new_vias))
            return 1
    open(sys.argv[4], "w").write(text)
    counts = {kind: list(kinds.values()).count(kind) for kind in ("new", "tapped", "whole")}
    print("splice: %(new)d new nets, %(tapped)d branches and %(whole)d nets rerouted whole in the patched DEF" % counts)
    return 0


if __name__ == "__main__":
    sys.exit(main())
