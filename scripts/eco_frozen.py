#!/usr/bin/env python3
"""Writes the [frozen] exceptions of an ECO's sign-off: the cells it removes and the flops it adds."""

import argparse
import json


def printed(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="patch.json of the ECO")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.patch) as handle:
        patch = json.load(handle)
    removed = sorted(printed(name) for name in patch["removed_instances"])
    added = sorted(printed(name) for name in patch["flops"])
    with open(options.out, "w") as handle:
        handle.write("# Written by scripts/eco_frozen.py from the ECO's patch; the sign-off's rebuilt check\n"
                     "# compares it with the copy that the build writes.\n")
        handle.write(f"# {len(removed)} cells that the change removes, then {len(added)} flops that it adds.\n")
        handle.write("[frozen]\nexcept = [\n")
        for name in removed + added:
            handle.write(f'  "{name}",\n')
        handle.write("]\n")


if __name__ == "__main__":
    main()
