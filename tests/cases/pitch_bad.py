#!/usr/bin/env python3
"""Bad pitches for the targets check, each a copy of the flow settings with the failures it must give.

Usage: pitch_bad.py SETTINGS.tcl ABSTRACT.lef OUT_DIR
"""
import os
import re
import sys


def main():
    settings_path, abstract, out_dir = sys.argv[1:4]
    settings = open(settings_path).read()
    pitch = re.search(r"^set instance_pitch (\S+)$", settings, re.M)
    mesh = re.search(r"^set mesh_pitch (\S+)$", settings, re.M)
    width = re.search(r"^\s*SIZE (\S+) BY", open(abstract).read(), re.M)
    if not (pitch and mesh and width):
        sys.exit("pitch_bad: no instance_pitch or mesh_pitch in %s, or no SIZE in %s" % (settings_path, abstract))
    pitch, mesh, width = float(pitch.group(1)), float(mesh.group(1)), float(width.group(1))

    # Abutted instances short every enc_ pin to the pix_ pin on its track. One mesh pitch short of
    # the stated pitch leaves too narrow a channel, and half a mesh pitch more puts the neighbour's
    # supply pins off the mesh.
    cases = {
        "abutted": (width, ["abstract pins at the pitch", "layout pins at the pitch", "channel width",
                            "supply pins on the mesh"]),
        "narrow": (pitch - mesh, ["channel width"]),
        "offgrid": (pitch + mesh / 2, ["supply pins on the mesh"]),
    }
    for name, (bad_pitch, failures) in cases.items():
        text = re.sub(r"^set instance_pitch \S+$", "set instance_pitch %.3f" % bad_pitch, settings, flags=re.M)
        with open(os.path.join(out_dir, name + ".tcl"), "w") as handle:
            handle.write(text)
        with open(os.path.join(out_dir, name + ".expected"), "w") as handle:
            handle.write("".join(failure + "\n" for failure in failures))
        print("pitch_bad: %s at %.3f um" % (name, bad_pitch))


if __name__ == "__main__":
    main()
