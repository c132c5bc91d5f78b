#!/usr/bin/env python3
import argparse
import csv
import itertools
import json
import math
import pathlib
import re
import sys

KIT = pathlib.Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
LIBERTY = [KIT / f"asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib" for vt in ("LVT", "SLVT")]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "period_clk_ns", "clock_slew_ps"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
MEMORY = re.compile(r"^fakeram\d*_(\d+)x(\d+)$")
STANDARD = re.compile(r"_ASAP7_75t_[A-Z]+$")
CLOCK_NAME = re.compile(r"^(clkbuf_|clk_|cfg_clk_)")
CLOCK_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
REGISTER = re.compile(r"^(DFF|SDF)")
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLOW_BUFFER = re.compile(r"^((rebuffer|hold|input|output|load_slew|wire|max_length)\d+|port_buffer_\w+|scan_enable_tree_\d+_\d+)$")
UNNAMED = re.compile(r"^(_\d+_|remap\d+)$")
SMALL_MW = 0.1
TOLERANCE_MW = 0.001


def fail(message):
    sys.exit(f"power_split: FAIL, {message}")


def close(a, b):
    return abs(a - b) <= TOLERANCE_MW + 1e-5 * abs(b)


def allowance_mw(words, bits):
    # the specification's power allowance per memory instance
    if words * bits == 256 * 128:
        return 3.5
    if words * bits < 256 * 128:
        return 2.0
    fail(f"no allowance is given for a {words}x{bits} memory")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if not math.isfinite(value) or value < 0:
        fail(f"{where}: {text} is not a finite power")
    return value


def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        fail(f"no {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict) or not isinstance(report.get("top"), str):
        fail(f"{path} has no figures or no top")
    for key in FIGURES:
        value = figures.get(key)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            fail(f"{path} has no figure {key}")
    return report


def read_instances(folder):
    found = [path for path in (folder / "instances.tsv", folder / "power" / "instances.tsv") if path.is_file()]
    if len(found) != 1:
        fail(f"{folder} holds {'no' if not found else 'two'} instances.tsv (beside report.json or in power/)")
    path = found[0]
    rows = []
    names = set()
    with path.open(newline="") as table:
        lines = csv.reader(table, delimiter="\t")
        if next(lines, None) != COLUMNS:
            fail(f"{path}: header is not {' '.join(COLUMNS)}")
        for fields in lines:
            where = f"{path} line {lines.line_num}"
            if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                fail(f"{where}: cannot parse {fields}")
            if fields[0] in names:
                fail(f"{where}: instance {fields[0]} again")
            names.add(fields[0])
            internal, switching, leakage, total = (number(text, where) for text in fields[2:])
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * total:
                fail(f"{where}: parts do not add up to total_w")
            rows.append(dict(name=fields[0], cell=fields[1], internal=internal * 1e3, switching=switching * 1e3,
                             leakage=leakage * 1e3, total=total * 1e3))
    if not rows:
        fail(f"{path} has no instances")
    return rows


def blocks_of(text, opener):
    for match in re.finditer(opener, text):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    yield match, text[match.end():index]
                    break


def table_value(group, kind, slew, where):
    found = re.search(kind + r"\s*\(\s*([\w.]+)\s*\)\s*\{(.*?)\}", group, re.S)
    if not found:
        fail(f"{where}: no {kind}")
    values = re.search(r'values\s*\(\s*\\?\s*"([^"]*)"', found.group(2))
    if not values:
        fail(f"{where}: {kind} has no values")
    ys = [float(value) for value in values.group(1).split(",")]
    if len(ys) == 1:
        return ys[0]
    index = re.search(r'index_1\s*\(\s*"([^"]*)"', found.group(2))
    if not index:
        fail(f"{where}: {kind} has no index_1")
    xs = [float(value) for value in index.group(1).split(",")]
    if len(xs) != len(ys):
        fail(f"{where}: {kind} index and values differ in length")
    upper = next((position for position, x in enumerate(xs) if x >= slew), len(xs) - 1)
    upper = max(upper, 1)
    x0, x1, y0, y1 = xs[upper - 1], xs[upper], ys[upper - 1], ys[upper]
    return y0 + (y1 - y0) * (slew - x0) / (x1 - x0)


def clock_pin_groups(cell_text, where, slew):
    pins = [body for _, body in blocks_of(cell_text, r"\bpin\s*\(\s*CLK\s*\)\s*\{")]
    if len(pins) != 1:
        fail(f"{where}: no single CLK pin")
    groups = []
    for _, group in blocks_of(pins[0], r"\binternal_power\s*\(\s*\)\s*\{"):
        when = re.search(r'when\s*:\s*"([^"]*)"', group)
        condition = when.group(1) if when else "1"
        if not re.fullmatch(r"[A-Z0-9_ ()*+!&|]*", condition):
            fail(f"{where}: cannot read when {condition}")
        energy = table_value(group, "rise_power", slew, where) + table_value(group, "fall_power", slew, where)
        groups.append((condition, energy))
    if not groups:
        fail(f"{where}: CLK has no internal_power")
    return groups


def holds(condition, state):
    expression = condition.replace("*", " and ").replace("&", " and ").replace("+", " or ").replace("|", " or ")
    return bool(eval(expression.replace("!", " not "), {"__builtins__": {}}, state))


def still_energy(groups, where):
    # average over the functional states in which a clock edge leaves the output as it is
    names = sorted({name for condition, _ in groups for name in re.findall(r"[A-Z]\w*", condition)})
    if "D" not in names or not ({"Q", "QN"} & set(names)):
        fail(f"{where}: CLK power does not depend on D and Q or QN")
    energies = []
    for values in itertools.product((0, 1), repeat=len(names)):
        state = dict(zip(names, values))
        stored = 1 - state["QN"] if "QN" in state else state["Q"]
        if state.get("SE", 0) or state["D"] != stored:
            continue
        energies.append(sum(energy for condition, energy in groups if holds(condition, state)))
    if not energies or min(energies) <= 0:
        fail(f"{where}: no CLK energy with the data still")
    return sum(energies) / len(energies)


class Liberty:
    def __init__(self, paths):
        self.paths = paths
        self.cells = {}
        for path in paths:
            if not path.is_file():
                fail(f"no Liberty {path}")
            text = path.read_text()
            for match, body in blocks_of(text, r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{"):
                self.cells.setdefault(match.group(1), (path, body))
        self.cache = {}

    def clock_energy_fj(self, cell, slew):
        if (cell, slew) not in self.cache:
            if cell not in self.cells:
                fail(f"no Liberty cell {cell} in {', '.join(str(path) for path in self.paths)}")
            path, body = self.cells[cell]
            where = f"{path.name} {cell}"
            self.cache[cell, slew] = still_energy(clock_pin_groups(body, where, slew), where)
        return self.cache[cell, slew]


def kind_of(row, block_masters):
    cell = row["cell"]
    if MEMORY.match(cell):
        return "memory"
    if cell in block_masters:
        return "block"
    if not STANDARD.search(cell):
        fail(f"{row['name']} is of {cell}, neither a standard cell, a memory nor a block among the folders")
    if FILL.match(cell):
        return "fill"
    if CLOCK_NAME.match(row["name"]) and CLOCK_CELL.match(cell):
        return "clock tree"
    if cell.startswith("ICG"):
        return "clock gate"
    if REGISTER.match(cell):
        return "register"
    return "datapath"


def unit_of(row, kind):
    name = row["name"]
    if kind == "fill":
        return "fill, tap and decap"
    if kind == "memory":
        return "memories (own power)"
    if kind == "clock tree":
        return "clock tree buffers"
    if "." in name or kind == "block":
        return re.sub(r"(_\d+)+$", "_*", name.split(".")[0])
    if "$" in name:
        return "registers of the level itself"
    if UNNAMED.match(name):
        return "logic without hierarchy"
    if FLOW_BUFFER.match(name):
        return "repair and port buffers"
    if name.startswith("spare_"):
        return "spare cells"
    return "other cells"


def split(folder, report, rows, others, liberty):
    figures = report["figures"]
    period = figures["period_clk_ns"]
    slew = figures["clock_slew_ps"]
    where = str(folder)

    for key, figure in (("internal", "internal_power_mw"), ("switching", "switching_power_mw"), ("leakage", "leakage_power_mw")):
        if not close(sum(row[key] for row in rows), figures[figure]):
            fail(f"{where}: instances' {key} power {sum(row[key] for row in rows):.4f} mW is not the report's "
                 f"{figures[figure]:.4f} mW")
    if not close(sum(figures[key] for key in FIGURES[4:8]), figures["power_mw"]):
        fail(f"{where}: clock, sequential, combinational and macro power do not add up to power_mw")

    masters = {row["cell"] for row in rows if not STANDARD.search(row["cell"]) and not MEMORY.match(row["cell"])}
    classes = {}
    units = {}
    allowance = 0.0
    blocks = []
    for row in rows:
        kind = kind_of(row, masters)
        unit = unit_of(row, kind)
        if kind == "memory":
            words, bits = (int(size) for size in MEMORY.match(row["cell"]).groups())
            allowance += allowance_mw(words, bits)
        if kind == "block":
            blocks.append(row)
            continue
        if kind == "register":
            clock_pin = min(liberty.clock_energy_fj(row["cell"], slew) / period * 1e-3, row["internal"])
            classes["registers, clock pins"] = classes.get("registers, clock pins", 0.0) + clock_pin
            classes["registers, rest"] = classes.get("registers, rest", 0.0) + row["total"] - clock_pin
        else:
            label = {"memory": "memories (own power)", "clock tree": "clock tree buffers", "clock gate": "clock gates (ICG)",
                     "fill": "fill, tap and decap", "datapath": "datapath"}[kind]
            classes[label] = classes.get(label, 0.0) + row["total"]
        units[unit] = units.get(unit, 0.0) + row["total"]

    own_memories = sum(row["total"] for row in rows if MEMORY.match(row["cell"]))
    rest = figures["macro_power_mw"] - own_memories - allowance
    if blocks:
        if any(row["total"] for row in blocks):
            fail(f"{where}: blocks carry power in the instance table, which this split does not expect")
        master = blocks[0]["cell"]
        if any(row["cell"] != master for row in blocks):
            fail(f"{where}: blocks of more than one master")
        matches = [other for other in others if other["report"]["top"] == master
                   and close(other["report"]["figures"]["period_clk_ns"] * 1e3, period * 1e3)]
        if len(matches) > 1:
            fail(f"{where}: more than one folder holds a {master} run at {period} ns")
        if matches:
            expected = len(blocks) * matches[0]["report"]["figures"]["power_mw"]
            if not close(rest, expected):
                fail(f"{where}: macro power less memories and allowance is {rest:.3f} mW, not {len(blocks)} x "
                     f"{matches[0]['folder']} ({expected:.3f} mW)")
        elif rest <= 0:
            fail(f"{where}: nothing of macro_power_mw is left for the blocks")
        unit = re.sub(r"(_\d+)+$", "_*", blocks[0]["name"])
        units[unit] = rest
        classes["partitions"] = rest
    elif not close(rest, 0.0):
        fail(f"{where}: macro_power_mw is {figures['macro_power_mw']:.3f} mW, not the memories' "
             f"{own_memories:.3f} mW plus the allowance of {allowance:.1f} mW")

    units["memory allowance"] = allowance
    classes["memory allowance"] = allowance
    for name, values in (("units", units), ("classes", classes)):
        if not close(sum(values.values()), figures["power_mw"]):
            fail(f"{where}: {name} add up to {sum(values.values()):.3f} mW, not power_mw {figures['power_mw']:.3f}")
    for label, parts, figure in (("clock tree buffers and clock gates", ("clock tree buffers", "clock gates (ICG)"), "clock_power_mw"),
                                 ("registers", ("registers, clock pins", "registers, rest"), "sequential_power_mw")):
        mine = sum(classes.get(part, 0.0) for part in parts)
        if not close(mine, figures[figure]):
            print(f"power_split: note, {where}: {label} give {mine:.3f} mW, the report's {figure} {figures[figure]:.3f} mW",
                  file=sys.stderr)

    groups = {
        "total": figures["power_mw"],
        "internal": figures["internal_power_mw"],
        "switching": figures["switching_power_mw"],
        "leakage": figures["leakage_power_mw"],
        "clock": figures["clock_power_mw"],
        "sequential": figures["sequential_power_mw"],
        "combinational": figures["combinational_power_mw"],
        "macro": figures["macro_power_mw"],
        "macro: memories' own power": own_memories,
        "macro: memory allowance": allowance,
    }
    if blocks:
        groups["macro: partitions"] = rest
    return dict(groups=groups, units=units, classes=classes)


def table(title, heads, rows):
    lines = [[title] + heads[0]] + [[""] + head for head in heads[1:]]
    lines += [[label] + [value if isinstance(value, str) else f"{value:.2f}" for value in values] for label, values in rows]
    widths = [max(len(line[index]) for line in lines) for index in range(len(lines[0]))]
    rule = "  ".join("=" * width for width in widths)
    text = ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    return "\n".join([rule] + text[:len(heads)] + [rule] + text[len(heads):] + [rule])


arguments = argparse.ArgumentParser()
arguments.add_argument("folders", nargs="+", metavar="[LABEL=]FOLDER")
arguments.add_argument("--liberty", type=pathlib.Path, action="append")
options = arguments.parse_args()
options.liberty = options.liberty or LIBERTY
liberty = Liberty(options.liberty)

runs = []
for argument in options.folders:
    label, _, path = argument.rpartition("=")
    folder = pathlib.Path(path)
    if not folder.is_dir():
        fail(f"no folder {folder}")
    runs.append(dict(label=label, folder=folder, report=read_report(folder), rows=read_instances(folder)))
for run in runs:
    run.update(split(run["folder"], run["report"], run["rows"], runs, liberty))

heads = [[run["report"]["top"] for run in runs], [f"{run['report']['figures']['period_clk_ns'] * 1e3:g} ps" for run in runs]]
if any(run["label"] for run in runs):
    heads.insert(0, [run["label"] for run in runs])


def rows_of(key, order):
    return [(name, [run[key].get(name, "") for run in runs]) for name in order]


group_order = list(runs[0]["groups"])
for run in runs:
    group_order += [name for name in run["groups"] if name not in group_order]

small = sorted({name for run in runs for name in run["units"]
                if name not in ("memories (own power)", "memory allowance", "fill, tap and decap")
                and all(run["units"].get(name, 0.0) < SMALL_MW for run in runs)})
for run in runs:
    present = [name for name in small if name in run["units"]]
    if present:
        run["units"][f"units under {SMALL_MW} mW"] = sum(run["units"].pop(name) for name in present)
    run["units"]["total"] = run["report"]["figures"]["power_mw"]

# memories first, then units by their largest figure, the merged small units, fill and the total
last = [f"units under {SMALL_MW} mW", "fill, tap and decap", "total"]
first = ["memories (own power)", "memory allowance"]
middle = {name for run in runs for name in run["units"]} - set(first) - set(last)
unit_order = first + sorted(middle, key=lambda name: -max(run["units"].get(name, 0.0) for run in runs)) + last
unit_order = [name for name in unit_order if any(name in run["units"] for run in runs)]

class_order = ["memories (own power)", "memory allowance", "partitions", "clock tree buffers", "clock gates (ICG)",
               "registers, clock pins", "registers, rest", "datapath", "fill, tap and decap"]
class_order = [name for name in class_order if any(name in run["classes"] for run in runs)]
for run in runs:
    run["classes"]["total"] = run["report"]["figures"]["power_mw"]

print(table("mW, by group", heads, rows_of("groups", group_order)))
print()
print(table("mW, by unit", heads, rows_of("units", unit_order)))
print()
print(table("mW, by cell class", heads, rows_of("classes", class_order + ["total"])))
if small:
    print(f"\nunits under {SMALL_MW} mW: {', '.join(small)}")
