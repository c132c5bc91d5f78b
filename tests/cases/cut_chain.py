import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
from chains import read_netlist, trace  # noqa: E402


# ties the scan input of one flop in the middle of a chain low
def main():
    source, target = sys.argv[1], sys.argv[2]
    chain = int(sys.argv[3]) if len(sys.argv) > 3 else 3
    cells, loads, aliases = read_netlist(source)
    order, _, fault = trace(chain, cells, loads, aliases)
    if fault or len(order) < 2:
        sys.exit(f"cut_chain: chain {chain} is not whole in {source}")
    flop = order[len(order) // 2]
    text = open(source).read()
    start = re.search(rf"(?<=\s){re.escape(flop)}\s+\(", text).start()
    end = text.index(";", start)
    statement = text[start:end]
    cut = re.sub(r"\.SI\([^()]*\)", ".SI(1'b0)", statement)
    if cut == statement:
        sys.exit(f"cut_chain: no scan input on {flop}")
    open(target, "w").write(text[:start] + cut + text[end:])
    print(f"cut_chain: scan input of {flop}, flop {len(order) // 2 + 1} of {len(order)} on chain {chain}, tied low")


if __name__ == "__main__":
    main()
