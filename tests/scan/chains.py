import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^DFF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
INSTANCE = re.compile(r"^(\w+) (\\\S+ |\w+) ?\((.*)\)$")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


# spare flops stay off the chains until an ECO takes them
def is_spare(name):
    return name.split("/")[-1].startswith("spare_")


def read_netlist(path):
    cells = {}
    loads = defaultdict(list)
    aliases = defaultdict(list)
    text = re.sub(r"//[^\n]*", "", open(path).read())
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if statement.startswith("assign "):
            target, source = [side.strip() for side in statement[7:].split("=")]
            aliases[source].append(target)
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire"):
            continue
        name = match.group(2).strip()
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        cells[name] = (match.group(1), pins)
        for pin, net in pins.items():
            loads[net].append((name, pin))
    return cells, loads, aliases


# scan inputs and chain outputs that a net reaches through buffers, inverters and assigns
def successors(net, cells, loads, aliases):
    flops = []
    ports = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, inversions = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("scan_out["):
            ports.append((current, inversions))
        for target in aliases.get(current, []):
            stack.append((target, inversions))
        for name, pin in loads.get(current, []):
            cell, pins = cells[name]
            if SCAN_FLOP.match(cell) and pin == "SI":
                flops.append((name, inversions))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A" and "Y" in pins:
                stack.append((pins["Y"], inversions + bool(INVERTER.match(cell))))
    return flops, ports


def trace(index, cells, loads, aliases):
    net = f"scan_in[{index}]"
    order = []
    inversions = 0
    while True:
        flops, ports = successors(net, cells, loads, aliases)
        if len(flops) > 1:
            return order, inversions, f"forks after {len(order)} flops into {flops[0][0]} and {flops[1][0]}"
        if not flops:
            for port, extra in ports:
                if port == f"scan_out[{index}]":
                    return order, (inversions + extra) % 2, None
            end = ports[0][0] if ports else "no scan input"
            return order, inversions, f"ends after {len(order)} flops at {end}"
        name, extra = flops[0]
        if name in order:
            return order, inversions, f"loops back to {name} after {len(order)} flops"
        order.append(name)
        pins = cells[name][1]
        inversions += extra + ("QN" in pins)
        net = pins.get("QN", pins.get("Q"))


def main():
    netlist, chains, plusargs = sys.argv[1], int(sys.argv[2]), sys.argv[3]
    cells, loads, aliases = read_netlist(netlist)
    spares = sum(1 for name, (cell, _) in cells.items() if SCAN_FLOP.match(cell) and is_spare(name))
    scan_flops = sum(1 for cell, _ in cells.values() if SCAN_FLOP.match(cell)) - spares
    plain_flops = sum(1 for cell, _ in cells.values() if PLAIN_FLOP.match(cell))
    faults = 0
    total = 0
    with open(plusargs, "w") as out:
        for index in range(chains):
            order, inversions, fault = trace(index, cells, loads, aliases)
            if fault:
                faults += 1
                print(f"chain {index}: FAIL, {fault}")
                out.write(f"+length{index}=0\n")
                continue
            for name in filter(is_spare, order):
                faults += 1
                print(f"chain {index}: FAIL, spare flop {name} on the chain")
            total += len(order)
            print(f"chain {index}: {len(order)} flops from scan_in to scan_out, {'inverting' if inversions else 'not inverting'}")
            out.write(f"+length{index}={len(order)}\n")
        out.write(f"+flops={scan_flops}\n")
    if not faults and total != scan_flops:
        faults += 1
        print(f"chains: FAIL, {total} of {scan_flops} scan flops are on chains")
    print(f"chains: {scan_flops} scan flops and {spares} spare flops, {plain_flops} plain flops left off the chains")
    print(f"trace: {chains - min(faults, chains)} passed, {faults} failed")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
