#!/usr/bin/env python3
import json
import re
import sys

SELECTED = {
    "slack": ["setup/func/SS", "output_setup/func/SS", "hold/func/FF", "hold/shift/FF"],
    "ir": None,
    "clocks": ["port_skew/func/SS/clk", "slew/func/TT"],
    "routing": None,
    "drc": None,
    "lvs": None,
    "gatesim": ["synth/test=workload,seed=1", "final/test=workload,seed=1"],
    "power": None,
    "mutants": None,
    "levels": None,
    "goals": None,
    "record": None,
    "frozen": None,
}


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: excerpt.py LOG REPORT_JSON RUN_NAME")
    log_name, report_name, run = sys.argv[1:]
    with open(log_name) as log:
        lines = [line.rstrip("\n") for line in log]
    with open(report_name) as handle:
        report = json.load(handle)

    verdicts = [line for line in lines if re.match(r"^(PASS|FAIL|N/A|OPEN) +\S", line)]
    final = [line for line in lines if line.startswith("SIGNOFF ")]
    if not verdicts or len(final) != 1:
        sys.exit(f"excerpt: {log_name} holds no complete sign-off run")
    figures = [line for line in lines if line.startswith("figures:")]

    print(f"run {run}, excerpt written by scripts/excerpt.py from the run's output and report.json")
    print(re.sub(r"logs in \S*?/(?=signoff/)", "logs in build/", lines[0]))
    print("\n".join(verdicts))
    print("\n".join(figures))
    print(final[0])
    print()
    print("selected items (report.json):")
    checks = report["checks"]
    for check, names in SELECTED.items():
        if check not in checks:
            continue
        for item in checks[check]["items"]:
            if names is not None and item["name"] not in names:
                continue
            text = re.sub(r"/\S*?/(?=signoff/)", "build/", item["text"])
            print(f"  {check:9} {item['status']:5} {item['name']}: {text}")


if __name__ == "__main__":
    main()
