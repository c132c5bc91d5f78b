#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="copy a SPEF with the capacitance of some nets multiplied")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--nets", default=".*", help="regular expression on the net name")
    parser.add_argument("--factor", type=float, default=50.0)
    args = parser.parse_args()

    pattern = re.compile(args.nets)
    names = {}
    section = None
    scaled = 0
    current = False
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            words = line.split()
            if words[:1] == ["*NAME_MAP"]:
                section = "map"
            elif section == "map" and len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                names[words[0]] = words[1]
            elif words[:1] == ["*D_NET"]:
                section = "net"
                name = names.get(words[1], words[1])
                current = bool(pattern.fullmatch(name))
                if current:
                    scaled += 1
                    line = f"*D_NET {words[1]} {float(words[2]) * args.factor:g}\n"
            elif words[:1] == ["*CAP"]:
                section = "cap"
            elif words[:1] in (["*RES"], ["*CONN"], ["*END"]):
                section = "net"
            elif section == "cap" and current and len(words) in (3, 4):
                words[-1] = f"{float(words[-1]) * args.factor:g}"
                line = " ".join(words) + "\n"
            target.write(line)
    print(f"damage: {scaled} nets matching {args.nets} with {args.factor:g} times their capacitance in {args.target}")
    if scaled == 0:
        print("damage: no net matched")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
