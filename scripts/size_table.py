import argparse
import pathlib
import re
import subprocess
import sys

CELL_COUNTS = pathlib.Path(__file__).resolve().parent.parent / "flow" / "cell_counts.awk"


def read_counts(path):
    counts = {}
    for line in pathlib.Path(path).read_text().splitlines():
        key, value = line.split()
        counts[key] = value if key == "design" else int(value)
    return counts


def synthesized(netlist):
    result = subprocess.run(["awk", "-f", str(CELL_COUNTS), netlist], capture_output=True, text=True)
    found = re.search(r": (\d+) cells, .* (\d+) macros", result.stdout)
    if result.returncode != 0 or not found:
        sys.exit(f"size_table: no cell count from {netlist}: {result.stderr.strip()}")
    return int(found.group(1)), int(found.group(2))


def number(value):
    return f"{value:,}"


arguments = argparse.ArgumentParser()
arguments.add_argument("--level", nargs=4, action="append", required=True, metavar=("NAME", "COUNTS", "NETLIST", "ESTIMATE"))
arguments.add_argument("--table", required=True)
options = arguments.parse_args()

levels = []
for name, counts_path, netlist, estimate in options.level:
    counts = read_counts(counts_path)
    counts.setdefault("spares", 0)
    if counts["design"] != name:
        sys.exit(f"size_table: {counts_path} holds {counts['design']}, not {name}")
    cells, macros = synthesized(netlist)
    if macros != counts["macros"]:
        sys.exit(f"size_table: {name} has {macros} macros in {netlist} and {counts['macros']} placed")
    levels.append(dict(counts, name=name, synthesized=cells, estimate=int(estimate)))

# the whole design is the top plus each placed copy of the partition
tops = [level for level in levels if level["partitions"] > 0]
blocks = [level for level in levels if level["partitions"] == 0]
if len(tops) != 1 or len(blocks) != 1:
    sys.exit("size_table: needs one top level with partitions and one partition level")
top, block = tops[0], blocks[0]
copies = top["partitions"]
whole = {key: top[key] + copies * block[key] for key in ("synthesized", "cells", "spares", "taps", "decaps", "fill", "macros", "estimate")}
whole["name"] = f"whole ({copies} partitions and top)"
block["name"] += " (each)"
top["name"] += " (top only)"

columns = [("level", "name"), ("synthesized", "synthesized"), ("placed cells", "cells"), ("spares", "spares"), ("taps", "taps"),
           ("macros", "macros"), ("placed", None), ("with taps", None), ("estimate", "estimate")]
if any(level["decaps"] for level in (block, top)):
    columns.insert(5, ("decaps", "decaps"))
rows = []
for level in (block, top, whole):
    placed = level["cells"] + level["spares"] + level["macros"]
    values = {"placed": placed, "with taps": placed + level["taps"]}
    rows.append([level["name"] if key == "name" else number(values[title] if key is None else level[key])
                 for title, key in columns])
widths = [max(len(title), *(len(row[index]) for row in rows)) for index, (title, _) in enumerate(columns)]
rule = "  ".join("=" * width for width in widths)
lines = [rule, "  ".join(title.ljust(width) for (title, _), width in zip(columns, widths)), rule]
lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
lines += [rule, f"buffers among the placed cells: {number(block['buffers'])} in each partition ({number(block['hold_buffers'])} "
                f"from hold repair), {number(top['buffers'])} in the top ({number(top['hold_buffers'])} from hold repair)",
          f"fill cells left out: {number(block['fill'])} in each partition, {number(top['fill'])} in the top",
          "placed cells leave out spares, taps, decaps and fill; placed counts cells, spares and macros"]
if not any(level["decaps"] for level in (block, top)):
    lines.append("decaps: none placed")

text = "\n".join(lines)
pathlib.Path(options.table).write_text(text + "\n")
print(text)
