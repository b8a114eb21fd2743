#!/usr/bin/env python3
"""Writes the design description of a patched source tree, with its paths from the project's root."""

import argparse
import json
import os


def rooted(path, tree):
    candidate = os.path.join(tree, path)
    return candidate if os.path.exists(candidate) else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json of the patched tree")
    parser.add_argument("--tree", required=True, help="the patched tree, relative to the project's root")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.design) as handle:
        design = json.load(handle)
    for key in ("files", "inc"):
        design[key] = [rooted(path, options.tree) for path in design.get(key, [])]
    for key in ("files", "inc", "data"):
        if key in design.get("bench", {}):
            design["bench"][key] = [rooted(path, options.tree) for path in design["bench"][key]]
    for key in ("spec", "model"):
        if key in design:
            design[key] = rooted(design[key], options.tree)
    if "sdc" in design.get("flow", {}):
        design["flow"]["sdc"] = [rooted(path, options.tree) for path in design["flow"]["sdc"]]
    with open(options.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
