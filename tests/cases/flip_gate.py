import re
import sys

SWAPS = {"AND2x2": "OR2x2", "OR2x2": "AND2x2", "NAND2x1": "NOR2x1", "NOR2x1": "NAND2x1"}


# The first two-input gate that reads an input port becomes its dual, with the same pins. A gate
# next to the ports is chosen so that the difference shows within a few cycles of reset.
def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    inputs = set()
    for declaration in re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        inputs.update(name.strip() for name in declaration.split(","))
    gate = re.compile(r"^(\s*)(" + "|".join(SWAPS) + r")(_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);", re.M)
    for match in gate.finditer(text):
        nets = re.findall(r"\.[AB]\(\s*([\w\\$.\[\]]+)\s*\)", match.group(5))
        if not any(re.sub(r"\[\d+\]$", "", net) in inputs for net in nets):
            continue
        swapped = SWAPS[match.group(2)] + match.group(3)
        open(target, "w").write(text[:match.start(2)] + swapped + text[match.end(3):])
        print(f"flip_gate: {match.group(4)} on {', '.join(nets)} changed from {match.group(2)}{match.group(3)} to {swapped}")
        return
    sys.exit(f"flip_gate: no two-input gate on an input port in {source}")


if __name__ == "__main__":
    main()
