#!/usr/bin/env python3
"""Write the kit's RVT cell models under LVT and SLVT names as well, for netlist simulation."""

import argparse
import pathlib
import re
import sys

FLAVORS = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT Verilog models")
    parser.add_argument("--out", required=True, help="folder for the models and files.f")
    args = parser.parse_args()

    kit = pathlib.Path(args.kit)
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        sys.exit(f"FAIL cell models: no RVT models in {kit}")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    written = []
    modules = 0

    # The UDPs are guarded by `ifdef, so the renamed copies reuse the RVT definitions when all
    # files are read as one compilation unit.
    for source in sources:
        text = source.read_text()
        modules += len(re.findall(r"^\s*module\s+\w+_ASAP7_75t_R\b", text, re.M))
        for flavor in FLAVORS:
            name = source.name.replace("_RVT_", f"_{flavor}VT_") if flavor != "R" else source.name
            target = out / name
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
            written.append(target)

    if modules == 0:
        sys.exit(f"FAIL cell models: no cell modules found in {kit}")
    (out / "files.f").write_text("".join(f"{path.resolve()}\n" for path in written))
    print(f"cell models: {modules} cells in {len(FLAVORS)} flavors from {len(sources)} files")


if __name__ == "__main__":
    main()
