import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
from chains import read_netlist, trace  # noqa: E402
from top_chains import NetlistError, Tracer, read_netlists  # noqa: E402


# the flops of a chain in the netlist's own module, as (name, input pin to tie)
def own_flops(source, chain, modules):
    if not modules:
        cells, loads, aliases = read_netlist(source)
        order, _, fault = trace(chain, cells, loads, aliases)
        return [(name, "SI") for name in order], fault
    # with the netlists of its instances, a chain of a hierarchical netlist such as the top; only
    # its stages in the top module can be cut, scan flops at SI and plain flops (pipeline) at D
    try:
        netlists = read_netlists([source] + modules)
    except NetlistError as error:
        return [], str(error)
    top = netlists[re.match(r"\s*module\s+(\\\S+ |\w+)", open(source).read()).group(1).strip()]
    stages, _, end, fault = Tracer(netlists).follow(top, f"scan_in[{chain}]")
    if not fault and end != f"scan_out[{chain}]":
        fault = f"ends on {end}"
    return [(name, "SI" if kind == "scan" else "D") for kind, name in stages
            if kind in ("scan", "plain") and "/" not in name], fault


# ties the scan input of one flop in the middle of a chain low (the data input of a plain flop);
# usage: cut_chain.py SOURCE TARGET [CHAIN [MODULE_NETLIST ...]]
def main():
    source, target = sys.argv[1], sys.argv[2]
    chain = int(sys.argv[3]) if len(sys.argv) > 3 else 3
    order, fault = own_flops(source, chain, sys.argv[4:])
    if fault or len(order) < 2:
        sys.exit(f"cut_chain: chain {chain} is not whole in {source}")
    flop, pin = order[len(order) // 2]
    text = open(source).read()
    start = re.search(rf"(?<=\s){re.escape(flop)}\s+\(", text).start()
    end = text.index(";", start)
    statement = text[start:end]
    cut = re.sub(rf"\.{pin}\([^()]*\)", f".{pin}(1'b0)", statement)
    if cut == statement:
        sys.exit(f"cut_chain: no {'scan' if pin == 'SI' else 'data'} input on {flop}")
    open(target, "w").write(text[:start] + cut + text[end:])
    print(f"cut_chain: {'scan' if pin == 'SI' else 'data'} input of {flop}, flop {len(order) // 2 + 1} of {len(order)} "
          f"on chain {chain}{' in the top module' if len(sys.argv) > 4 else ''}, tied low")


if __name__ == "__main__":
    main()
