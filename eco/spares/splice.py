#!/usr/bin/env python3
"""Put the routed spare and joined nets into the patched DEF, whose other nets keep their wiring.

Usage: splice.py PATCHED.def ROUTED.def CHANGED_NETS.txt OUT.def
"""
import re
import sys


def sections(text, name):
    start = re.search(r"^%s \d+ ;\n" % name, text, re.M)
    end = text.index("\nEND %s" % name, start.end())
    return start, end


def entries(body):
    """Entries of a DEF section, as name -> text, each from its '- ' to its ';'."""
    found = {}
    order = []
    for match in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", body, re.M | re.S):
        found[match.group(1)] = match.group(0).strip("\n")
        order.append(match.group(1))
    return found, order


def main():
    if len(sys.argv) != 5:
        print(__doc__)
        return 2
    patched = open(sys.argv[1]).read()
    routed = open(sys.argv[2]).read()
    changed = [line.strip() for line in open(sys.argv[3]) if line.strip()]

    # Vias that the router made for the new wires
    vias_start, vias_end = sections(patched, "VIAS") if re.search(r"^VIAS \d+ ;", patched, re.M) else (None, None)
    routed_vias = {}
    if re.search(r"^VIAS \d+ ;", routed, re.M):
        start, end = sections(routed, "VIAS")
        routed_vias, _ = entries(routed[start.end():end])
    patched_vias = {}
    if vias_start:
        patched_vias, _ = entries(patched[vias_start.end():vias_end])
    new_vias = [routed_vias[name] for name in sorted(routed_vias) if name not in patched_vias]

    # Nets
    start, end = sections(routed, "NETS")
    routed_nets, _ = entries(routed[start.end():end])
    start, end = sections(patched, "NETS")
    body = patched[start.end():end]
    patched_nets, order = entries(body)
    missing = [name for name in changed if name not in routed_nets or name not in patched_nets]
    if missing:
        print("splice: %d changed nets are missing from a DEF, such as %s" % (len(missing), missing[0]))
        return 1
    unrouted = [name for name in changed if "ROUTED" not in routed_nets[name] and name in routed_nets]
    wanted = set(changed)
    body = "\n".join(routed_nets[name] if name in wanted else patched_nets[name] for name in order)
    text = patched[:start.end()] + body + patched[end:]
    if new_vias:
        if vias_start:
            start, end = sections(text, "VIAS")
            count = len(patched_vias) + len(new_vias)
            text = (text[:start.start()] + "VIAS %d ;\n" % count + text[start.end():end] + "\n" + "\n".join(new_vias)
                    + text[end:])
        else:
            position = text.index("\nCOMPONENTS ")
            text = text[:position] + "\nVIAS %d ;\n%s\nEND VIAS\n" % (len(new_vias), "\n".join(new_vias)) + text[position:]
    open(sys.argv[4], "w").write(text)
    print("splice: %d nets routed into the patched DEF, %d new vias, %d of them without wires" % (
        len(changed), len(new_vias), len(unrouted)))
    return 1 if unrouted else 0


if __name__ == "__main__":
    sys.exit(main())
