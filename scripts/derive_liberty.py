#!/usr/bin/env python3

import argparse
import gzip
import os
import re
import sys

KIT_LIB_DIR = "lib/NLDM"
CORNERS = ("SS", "TT", "FF")
THRESHOLD_VOLTAGES = ("RVT", "LVT", "SLVT")
FAMILIES = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")
SRAM_FILES = ("fakeram7_64x256.lib",)
TIME_UNITS_PS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}

# A statement ends at ';', '{' or '}' outside strings and comments.
STATEMENT = re.compile(r'[^{};"/]*(?:(?:"[^"\\]*(?:\\.[^"\\]*)*"|/\*.*?\*/|/)[^{};"/]*)*([{};])', re.S)
PIN_HEAD = re.compile(r'\s*(?:pin|bus|bundle)\s*\(')
TIME_UNIT = re.compile(r'time_unit\s*:\s*"([^"]+)"')


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", encoding="ascii") as handle:
        return handle.read()


def kit_files(platform):
    with open(os.path.join(platform, "config.mk"), encoding="ascii") as handle:
        config = handle.read()

    # DATED NAMES FROM THE PLATFORM
    pattern = re.compile(r"asap7sc7p5t_([A-Z]+)_PLACEHOLDERVT_(SS|TT|FF)_nldm_(\d+)\.lib(\.gz)?")
    templates = {}
    for family, corner, date, suffix in pattern.findall(config):
        templates[(family, corner)] = "asap7sc7p5t_%s_{vt}_%s_nldm_%s.lib%s" % (family, corner, date, suffix)

    files = {}
    for corner in CORNERS:
        names = []
        for family in FAMILIES:
            if (family, corner) not in templates:
                sys.exit("config.mk names no %s library for corner %s" % (family, corner))
            for voltage in THRESHOLD_VOLTAGES:
                names.append(templates[(family, corner)].format(vt=voltage))
        files[corner] = names + list(SRAM_FILES)
    return files


def number(value):
    return ("%.6f" % value).rstrip("0").rstrip(".")


def value_span(text, start, end):
    head = text[start:end]
    colon = head.index(":")
    value = head[colon + 1:]
    return (start + colon + 1 + len(value) - len(value.lstrip()), start + len(head.rstrip()))


def plan_edits(text, data_limit, clock_limit):
    edits = []
    summary = {"lowered": 0, "unchanged": 0, "added": 0, "default": None}
    stack = []

    for match in STATEMENT.finditer(text):
        start = match.start()
        end = match.start(1)
        terminator = match.group(1)
        frame = stack[-1] if stack else None

        # GROUP OPEN
        if terminator == "{":
            nested = bool(frame and frame["pin"])
            stack.append({
                "pin": PIN_HEAD.match(text, start, end) is not None,
                "nested": nested,
                "direction": frame["direction"] if nested else None,
                "clock": frame["clock"] if nested else False,
                "limits": [],
                "body": end + 1,
                "indent": None,
            })
            continue

        # GROUP CLOSE
        if terminator == "}":
            stack.pop()
            if not frame["pin"]:
                continue
            limit = clock_limit if frame["clock"] else data_limit
            for value_start, value_end, old in frame["limits"]:
                if old > limit:
                    edits.append((value_start, value_end, number(limit)))
                    summary["lowered"] += 1
                else:
                    summary["unchanged"] += 1

            # OpenSTA applies default_max_transition to outputs only, so an input
            # without its own limit gets one; otherwise the clock limit never binds.
            if not frame["limits"] and not frame["nested"] and frame["direction"] == "input":
                line = "\n%smax_transition : %s;" % (frame["indent"] or "  ", number(limit))
                edits.append((frame["body"], frame["body"], line))
                summary["added"] += 1
            continue

        # ATTRIBUTES
        if len(stack) != 1 and not (frame and frame["pin"]):
            continue
        head = text[start:end]
        name, colon, value = head.partition(":")
        if not colon:
            continue
        name = name.strip()
        value = value.strip().strip('"')

        if len(stack) == 1:
            if name == "default_max_transition":
                old = float(value)
                summary["default"] = (old, min(old, data_limit))
                if old > data_limit:
                    edits.append(value_span(text, start, end) + (number(data_limit),))
            continue

        if frame["indent"] is None:
            lead = head[:len(head) - len(head.lstrip())]
            frame["indent"] = lead.rsplit("\n", 1)[-1]
        if name == "direction":
            frame["direction"] = value
        elif name == "clock":
            frame["clock"] = value == "true"
        elif name == "max_transition":
            frame["limits"].append(value_span(text, start, end) + (float(value),))

    if stack:
        raise ValueError("unbalanced braces")
    return edits, summary


def apply(text, edits):
    pieces = []
    position = 0
    for start, end, replacement in sorted(edits):
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(text[position:])
    return "".join(pieces)


def derive(job):
    source, target, data_ps, clock_ps = job
    text = read_text(source)
    unit = TIME_UNIT.search(text)
    if not unit or unit.group(1) not in TIME_UNITS_PS:
        raise ValueError("%s: unknown time_unit" % source)
    scale = TIME_UNITS_PS[unit.group(1)]
    edits, summary = plan_edits(text, data_ps / scale, clock_ps / scale)
    if summary["default"] is None:
        raise ValueError("%s: no default_max_transition" % source)
    # Write beside the target and rename, so that a reader never sees a half-written file.
    partial = target + ".partial"
    with open(partial, "w", encoding="ascii", newline="") as handle:
        handle.write(apply(text, edits))
    os.replace(partial, target)
    return target, summary


def main():
    parser = argparse.ArgumentParser(description="Copy the kit Liberty with tightened maximum transition.")
    parser.add_argument("--out", required=True, help="output folder, one subfolder per corner")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--data-ps", type=float, default=100.0)
    parser.add_argument("--clock-ps", type=float, default=50.0)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    if not os.path.isfile(os.path.join(args.platform, "config.mk")):
        sys.exit("no ASAP7 platform at %s: set FLOW_HOME or --platform" % args.platform)

    jobs = []
    for corner, names in kit_files(args.platform).items():
        folder = os.path.join(args.out, corner)
        os.makedirs(folder, exist_ok=True)
        for name in names:
            source = os.path.join(args.platform, KIT_LIB_DIR, name)
            target = os.path.join(folder, name[:-3] if name.endswith(".gz") else name)
            jobs.append((source, target, args.data_ps, args.clock_ps))

    if args.jobs > 1:
        from multiprocessing import Pool
        with Pool(args.jobs) as pool:
            results = pool.map(derive, jobs, chunksize=1)
    else:
        results = [derive(job) for job in jobs]

    for target, summary in results:
        print("%-48s lowered %4d  unchanged %3d  added %2d  default %s -> %s" % (
            os.path.relpath(target, args.out), summary["lowered"], summary["unchanged"], summary["added"],
            number(summary["default"][0]), number(summary["default"][1])))


if __name__ == "__main__":
    main()
