#!/usr/bin/env python3
import argparse
import pathlib
import statistics
import sys

from hold_report import components

MODELS = ["placement", "global_routing", "router_extraction"]


def fail(message):
    sys.exit(f"hold margins: FAIL, {message}")


def read(folder, model):
    path = pathlib.Path(folder) / f"{model}.tsv"
    if not path.is_file():
        fail(f"no hold list {path}")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split("\t")
        try:
            slacks[fields[0]] = float(fields[1])
        except (IndexError, ValueError):
            fail(f"{path}:{number} is no end and slack")
    if not slacks:
        fail(f"{path} lists no end")
    return slacks


def cells(def_path):
    return {name for name, master in components(def_path, fail) if not master.startswith(("FILLER", "TAPCELL"))}


def main():
    arguments = argparse.ArgumentParser()
    arguments.add_argument("--level", required=True)
    arguments.add_argument("--dir", required=True)
    arguments.add_argument("--near", type=float, default=15.0)
    arguments.add_argument("--report", required=True)
    arguments.add_argument("--layouts", nargs=2, required=True, metavar=("OWN", "SIGNOFF"))
    options = arguments.parse_args()

    own, timed = (cells(path) for path in options.layouts)
    if own != timed:
        fail(f"the sign-off extraction is of another layout: {len(own ^ timed)} cells differ, {sorted(own ^ timed)[0]} among them")

    signoff = read(options.dir, "signoff")
    near = {end for end, slack in signoff.items() if slack < options.near}
    if not near:
        fail(f"no end holds under {options.near} ps at sign-off")
    lines = [f"hold slack at FF under each stage's wire model less the sign-off extraction's, {options.level}",
             f"{len(near):,} of {len(signoff):,} ends hold under {options.near:.0f} ps at sign-off; "
             "a positive difference is a model that reads hold better than sign-off", ""]
    header = ["model", "ends", "median ps", "90% ps", "99% ps", "most ps", "least ps"]
    rows = []
    for model in MODELS:
        slacks = read(options.dir, model)
        missing = near - set(slacks)
        if missing:
            fail(f"{model} has no slack for {len(missing)} ends, {sorted(missing)[0]} among them")
        differences = sorted(slacks[end] - signoff[end] for end in near)
        count = len(differences)
        rows.append([model, f"{count:,}", f"{statistics.median(differences):.1f}", f"{differences[int(count * 0.9)]:.1f}",
                     f"{differences[min(count - 1, int(count * 0.99))]:.1f}", f"{differences[-1]:.1f}", f"{differences[0]:.1f}"])
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines += [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    pathlib.Path(options.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
