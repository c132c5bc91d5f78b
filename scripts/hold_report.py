#!/usr/bin/env python3
import argparse
import pathlib
import re
import statistics
import sys

CLASSES = ["scan", "memory", "port", "crossing", "partition", "register"]
TITLES = {
    "scan": "scan input within a chain",
    "memory": "memory input pin",
    "port": "port input or output",
    "crossing": "cfg_clk and clk crossing",
    "partition": "partition pin (top only)",
    "register": "functional register to register",
}
COLUMNS = ["buffer", "master", "mode", "class", "slack_ps", "skew_ps", "same_leaf", "endpoint", "startpoint", "start_clock", "end_clock"]


def fail(message):
    sys.exit(f"hold report: FAIL, {message}")


def components(def_path, fail=fail):
    path = pathlib.Path(def_path)
    if not path.is_file():
        fail(f"no layout {def_path}")
    found = []
    inside = False
    with path.open() as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return found
            elif inside:
                match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    found.append(match.groups())
    fail(f"{def_path} has no complete COMPONENTS section")


def hold_buffers(def_path):
    return {name for name, master in components(def_path)
            if re.match(r"^hold\d+$", name) and re.match(r"^(BUF|HB)", master)}


def read_classes(path):
    rows = {}
    lines = pathlib.Path(path).read_text().splitlines() if pathlib.Path(path).is_file() else None
    if lines is None:
        fail(f"no class list {path}")
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path} does not start with the column line")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path}:{number} has {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        if row["class"] == "unresolved":
            fail(f"{path}:{number} {row['buffer']} reaches no timed end in either mode")
        if row["class"] not in CLASSES or row["mode"] not in ("func", "shift"):
            fail(f"{path}:{number} has an unknown class or mode: {row['class']} {row['mode']}")
        try:
            row["slack_ps"] = float(row["slack_ps"])
            row["skew_ps"] = float(row["skew_ps"]) if row["skew_ps"] else None
            if row["same_leaf"] not in ("", "0", "1"):
                raise ValueError
        except ValueError:
            fail(f"{path}:{number} has a slack or skew that is no number")
        if row["buffer"] in rows:
            fail(f"{path}:{number} lists {row['buffer']} twice")
        rows[row["buffer"]] = row
    return rows


def table(header, body):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in body]
    lines.append(rule)
    return lines


def skew_line(values):
    if not values:
        return "no clock pair"
    values = sorted(values)
    tenth = values[len(values) // 10]
    ninth = values[min(len(values) - 1, len(values) * 9 // 10)]
    return (f"capture minus launch clock arrival at FF: median {statistics.median(values):.1f} ps, "
            f"10% {tenth:.1f} ps, 90% {ninth:.1f} ps, {sum(value > 10 for value in values)} of {len(values)} over 10 ps")


def main():
    arguments = argparse.ArgumentParser()
    arguments.add_argument("--level", required=True)
    arguments.add_argument("--classes", required=True)
    arguments.add_argument("--stage", nargs=2, action="append", required=True, metavar=("NAME", "DEF"))
    arguments.add_argument("--report", required=True)
    options = arguments.parse_args()

    rows = read_classes(options.classes)
    stages = [(name, hold_buffers(path)) for name, path in options.stage]
    final = stages[-1][1]
    if set(rows) != final:
        missing = sorted(final - set(rows))[:3]
        extra = sorted(set(rows) - final)[:3]
        fail(f"the class list and the last layout disagree ({len(rows)} against {len(final)}; "
             f"not classed {missing}, not in the layout {extra})")

    first_stage = {}
    for name, buffers in stages:
        for buffer in buffers & final:
            first_stage.setdefault(buffer, name)
    stage_names = [name for name, _ in stages]

    counts = {cls: {stage: 0 for stage in stage_names} for cls in CLASSES}
    for buffer, row in rows.items():
        counts[row["class"]][first_stage[buffer]] += 1
    used = [stage for stage in stage_names if any(counts[cls][stage] for cls in CLASSES)]
    body = []
    for cls in CLASSES:
        total = sum(counts[cls].values())
        if total == 0 and cls == "partition" and options.level != "gondomar":
            continue
        body.append([TITLES[cls]] + [f"{counts[cls][stage]:,}" for stage in used] + [f"{total:,}"])
    body.append(["all"] + [f"{sum(counts[cls][stage] for cls in CLASSES):,}" for stage in used] + [f"{len(rows):,}"])

    lines = [f"hold-repair buffers of {options.level} by the class of the end they serve and the stage that placed them",
             f"class list {options.classes}", ""]
    lines += table(["class"] + used + ["all"], body)
    lines.append("")
    masters = {}
    for row in rows.values():
        masters[row["master"]] = masters.get(row["master"], 0) + 1
    lines.append("cells: " + ", ".join(f"{count:,} {master}" for master, count in sorted(masters.items())))
    modes = {}
    for row in rows.values():
        modes[row["mode"]] = modes.get(row["mode"], 0) + 1
    lines.append("mode of the worst path: " + ", ".join(f"{count:,} {mode}" for mode, count in sorted(modes.items())))
    lines.append("")
    for cls in CLASSES:
        members = [row for row in rows.values() if row["class"] == cls]
        if not members:
            continue
        ends = {}
        for row in members:
            ends.setdefault(row["endpoint"], []).append(row)
        lines.append(f"{TITLES[cls]}: {len(members):,} buffers on {len(ends):,} ends")
        if cls in ("scan", "register", "memory", "crossing"):
            skews = [rows_of_end[0]["skew_ps"] for rows_of_end in ends.values() if rows_of_end[0]["skew_ps"] is not None]
            lines.append("  " + skew_line(skews))
            pairs = [rows_of_end[0]["same_leaf"] for rows_of_end in ends.values() if rows_of_end[0]["same_leaf"]]
            lines.append(f"  launch and capture clocked from one leaf buffer at {pairs.count('1'):,} of {len(pairs):,} ends")
        pins = {}
        for end in ends:
            pin = re.sub(r"\[\d+\]", "[*]", end.split("/")[-1])
            inst = end.split("/")[0] if "/" in end else "port"
            group = re.sub(r"\[\d+\]", "[*]", re.sub(r"\.[^.]*$", "", inst)) if cls != "port" else "port"
            key = f"{group}/{pin}" if cls in ("memory", "partition", "port") else pin
            pins[key] = pins.get(key, 0) + len(ends[end])
        top = sorted(pins.items(), key=lambda item: -item[1])[:6]
        lines.append("  most buffers at: " + ", ".join(f"{key} {count:,}" for key, count in top))
        lines.append(f"  worst end slack after repair: {min(row['slack_ps'] for row in members):.1f} ps")
    pathlib.Path(options.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
