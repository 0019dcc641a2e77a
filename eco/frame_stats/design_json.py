#!/usr/bin/env python3
"""Write the patched copy's design description with every path from the project's root.

Usage: design_json.py SOURCE_FOLDER OUT.json
"""
import json
import sys


def main():
    source, out = sys.argv[1:3]
    design = json.load(open(source + "/design.json"))

    def moved(path):
        return source + "/" + path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["model"] = moved(design["model"])
    for key in ("files", "inc", "data"):
        design["bench"][key] = [moved(path) for path in design["bench"][key]]
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
