#!/usr/bin/env python3
"""The chain record of the ECO'd top: each removed scan flop gives its place to the added flops."""

import argparse
import collections
import json
import re


def name_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain record of the released top")
    parser.add_argument("--patch", required=True, help="patch.json of the ECO")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.patch) as handle:
        patch = json.load(handle)
    links = patch["scan_links"]
    if len(links) != 1:
        raise SystemExit(f"the ECO stitch takes one removed register, the patch has {len(links)}")
    removed = next(iter(links))
    added = sorted(patch["flops"], key=name_key)

    header = []
    chains = collections.OrderedDict()
    ports = {}
    with open(options.chains) as handle:
        for line in handle:
            if line.startswith("#"):
                header.append(line)
                continue
            chain, position, name, parity = line.split()
            if position == "out":
                ports[chain] = (name, parity)
                continue
            chains.setdefault(chain, []).append([name, int(parity)])
    found = [chain for chain, flops in chains.items() if any(name == removed for name, _ in flops)]
    if len(found) != 1:
        raise SystemExit(f"{removed} is on {len(found)} chains of {options.chains}")

    # Each scan flop inverts, so the parity alternates along the chain from the removed flop's.
    flops = chains[found[0]]
    index = [name for name, _ in flops].index(removed)
    parity = flops[index][1]
    inserted = [[name, (parity + offset) % 2] for offset, name in enumerate(added)]
    tail = flops[index + 1:]
    shift = len(added) - 1
    tail = [[name, (value + shift) % 2] for name, value in tail]
    chains[found[0]] = flops[:index] + inserted + tail

    with open(options.out, "w") as handle:
        handle.writelines(header)
        for chain, flops in chains.items():
            for position, (name, value) in enumerate(flops):
                handle.write(f"{chain} {position} {name} {value}\n")
            port, parity = ports[chain]
            handle.write(f"{chain} out {port} {parity}\n")


if __name__ == "__main__":
    main()
