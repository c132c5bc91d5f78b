#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


def read_summary(path):
    if not path.is_file():
        raise Unreadable(f"missing report {path}")
    text = path.read_text()
    figures = {}
    for key, pattern in (("setup_wns", r"^worst slack max (\S+)"), ("setup_tns", r"^tns max (\S+)"),
                         ("hold_wns", r"^worst slack min (\S+)"), ("hold_tns", r"^tns min (\S+)")):
        found = re.search(pattern, text, re.M)
        if not found:
            raise Unreadable(f"no '{pattern[1:-5]}' in {path}")
        figures[key] = float(found.group(1))
    return figures


def read_sinks(path):
    if not path.is_file():
        raise Unreadable(f"missing clock figures {path}")
    sinks = {}
    crossings = []
    unclocked = []
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["sink"] and len(words) == 6:
            sinks[words[1]] = (words[2], words[3], float(words[4]), float(words[5]))
        elif words[:1] == ["sink"] and words[-1] == "unclocked":
            unclocked.append(words[1])
        elif words[:1] == ["crossing"] and len(words) == 5:
            crossings.append((words[1], words[2], words[3], words[4]))
        elif words:
            raise Unreadable(f"unparsed line in {path}: {line}")
    if not sinks:
        raise Unreadable(f"no clock sinks in {path}")
    return sinks, crossings, unclocked


def timing(args, lines, misses):
    lines.append(f"{'mode':6} {'corner':8} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12}")
    for mode in args.modes.split():
        for corner in args.corners.split():
            figures = read_summary(args.dir / f"{mode}_{corner}" / "summary.rpt")
            lines.append(f"{mode:6} {corner:8} {figures['setup_wns']:10.1f} {figures['setup_tns']:12.1f} "
                         f"{figures['hold_wns']:10.1f} {figures['hold_tns']:12.1f}")
            for side in ("setup", "hold"):
                if figures[f"{side}_wns"] < 0:
                    misses.append((f"{side} {mode} {corner}", f"{side} {mode} {corner}: WNS {figures[f'{side}_wns']:.1f} ps, "
                                  f"TNS {figures[f'{side}_tns']:.1f} ps"))
    return 2 * len(args.modes.split()) * len(args.corners.split())


def clocks(args, lines, misses):
    checks = 0
    lines.append(f"{'corner':8} {'clock':8} {'sinks':>6} {'insertion':>10} {'worst sink'}")
    rows = []
    for corner in args.corners.split():
        sinks, crossings, unclocked = read_sinks(args.dir / f"{args.mode}_{corner}" / "clock_sinks.txt")
        checks += 1
        for pin in unclocked:
            misses.append((f"clocked {corner}", f"{corner}: {pin} has no clock arrival"))
        for clock in sorted({info[0] for info in sinks.values()}):
            mine = {pin: info for pin, info in sinks.items() if info[0] == clock}
            worst = max(mine, key=lambda pin: mine[pin][2])
            insertion = mine[worst][2]
            lines.append(f"{corner:8} {clock:8} {len(mine):6} {insertion:10.1f} {worst}")
            checks += 1
            if insertion > args.insertion:
                misses.append((f"insertion {clock} {corner}",
                               f"insertion {clock} {corner}: {insertion:.1f} ps at {worst}, above {args.insertion:g} ps"))

        core = {pin: info for pin, info in sinks.items() if info[0] == "clk"}
        early = min(core, key=lambda pin: core[pin][3])
        late = max(core, key=lambda pin: core[pin][3])
        skew = core[late][3] - core[early][3]
        macros = [info[3] for info in core.values() if info[1] == "macro"]
        registers = [info[3] for info in core.values() if info[1] == "register"]
        rows.append(f"{corner:8} skew {skew:6.1f} ps over {len(core)} clk sinks, earliest {core[early][3]:.1f} ps at {early}, "
                    f"latest {core[late][3]:.1f} ps at {late}")
        if macros and registers:
            rows.append(f"{corner:8} macro clock pins {min(macros):.1f} to {max(macros):.1f} ps, "
                        f"registers {min(registers):.1f} to {max(registers):.1f} ps (midway arrival)")
        checks += 1
        if skew > args.skew:
            misses.append((f"skew {corner}", f"skew {corner}: {skew:.1f} ps over the clk sinks, above {args.skew:g} ps"))

        pairs = []
        for launch_clock, launch, capture_clock, capture in crossings:
            if launch not in sinks or capture not in sinks:
                misses.append((f"crossing {corner}", f"crossing {corner}: {launch} or {capture} is no clock sink"))
                continue
            fast, slow = (launch, capture) if launch_clock == "clk" else (capture, launch)
            pairs.append((sinks[slow][3] - sinks[fast][3], slow, fast))
        checks += 1
        if not pairs:
            misses.append((f"crossing {corner}", f"crossing {corner}: no register pair between clk and cfg_clk found"))
            continue
        worst = max(pairs, key=lambda pair: abs(pair[0]))
        config = {pair[1] for pair in pairs}
        core_side = {pair[2] for pair in pairs}
        mean_gap = sum(sinks[pin][3] for pin in config) / len(config) - sum(sinks[pin][3] for pin in core_side) / len(core_side)
        rows.append(f"{corner:8} crossing: {len(pairs)} register pairs, {len(config)} cfg_clk and {len(core_side)} clk registers, "
                    f"mean cfg_clk less clk {mean_gap:.1f} ps, worst pair {worst[0]:.1f} ps ({worst[1]} against {worst[2]})")
        if abs(worst[0]) > args.crossing:
            misses.append((f"crossing {corner}", f"crossing {corner}: cfg_clk {worst[0]:+.1f} ps against clk at "
                                                 f"{worst[1]} and {worst[2]}, beyond {args.crossing:g} ps"))
    lines.append("")
    lines.extend(rows)
    return checks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["timing", "clocks"])
    parser.add_argument("--dir", type=Path, required=True)
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--insertion", type=float, default=595)
    parser.add_argument("--skew", type=float, default=100)
    parser.add_argument("--crossing", type=float, default=30)
    parser.add_argument("--source", default="")
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    lines = []
    if args.source:
        lines += [args.source, ""]
    misses = []
    try:
        checks = timing(args, lines, misses) if args.check == "timing" else clocks(args, lines, misses)
    except Unreadable as error:
        print(f"{args.check}: cannot judge: {error}")
        print("0 passed, 1 failed")
        return 1
    lines.append("")
    lines.extend(f"MISS {text}" for _, text in misses)
    failed = len({key for key, _ in misses})
    lines.append(f"{checks - failed} passed, {failed} failed")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
