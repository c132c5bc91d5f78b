"""usage: top_chains.py [--most FLOPS] TOP_NETLIST CHAINS PLUSARGS [MODULE_NETLIST ...]"""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from chains import BUFFER, INVERTER, PLAIN_FLOP, SCAN_FLOP, is_spare  # noqa: E402

DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$")
MODULE = re.compile(r"^module\s+(\\\S+ |\w+)\s*\((.*)\)$")
INSTANCE = re.compile(r"^([\w$]+)\s+(\\\S+ |[\w$]+)\s*\((.*)\)$")
PIN = re.compile(r"\s*\.(\w+)\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)\s*(,|$)")
BIT = re.compile(r"^(\\\S+ |[\w$]+)\s*(?:\[(\d+)(?::(\d+))?\])?$")
CONSTANT = re.compile(r"^\d*'[bB][01xXzZ]+$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}  # bus name -> (msb, lsb)
        self.directions = {}  # port bit -> input/output/inout
        self.cells = {}  # instance -> (cell or module, {pin: [nets, msb first]})
        self.loads = defaultdict(list)  # net -> [(instance, pin bit)]
        self.aliases = defaultdict(list)  # source net -> [target nets]

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    # a connection or an assign side as nets, msb first
    def expression(self, text, where):
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            if not text.endswith("}"):
                raise NetlistError(f"{where}: unparsed concatenation {text[:80]}")
            nets = []
            for part in text[1:-1].split(","):
                if not part.strip():
                    raise NetlistError(f"{where}: empty part in {text[:80]}")
                nets += self.expression(part, where)
            return nets
        if CONSTANT.match(text):
            digits = text.split("'")[1][1:]
            width = int(text.split("'")[0] or len(digits))
            digits = digits.rjust(width, "0")[-width:]
            return [f"1'b{d}" for d in digits]
        match = BIT.match(text + (" " if text.startswith("\\") and not text.endswith(" ") else ""))
        if not match:
            raise NetlistError(f"{where}: unparsed net {text[:80]}")
        name, high, low = match.group(1).strip(), match.group(2), match.group(3)
        if high is None:
            return self.bits(name)
        if low is None:
            return [f"{name}[{high}]"]
        high, low = int(high), int(low)
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", re.sub(r"//[^\n]*", "", open(path).read()), flags=re.S)
        module = None
        statements = text.split(";")
        for number, statement in enumerate(statements):
            statement = " ".join(statement.split())
            while statement.startswith("endmodule"):
                if module is None:
                    raise NetlistError(f"{path}: endmodule outside a module")
                module = None
                statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
            where = f"{path}: statement {number + 1}"
            match = MODULE.match(statement)
            if match:
                if module is not None:
                    raise NetlistError(f"{where}: module inside module {module.name}")
                module = Module(match.group(1).strip())
                if module.name in modules:
                    raise NetlistError(f"{where}: module {module.name} defined twice")
                modules[module.name] = module
                continue
            if module is None:
                raise NetlistError(f"{where}: statement outside a module: {statement[:80]}")
            match = DECLARATION.match(statement)
            if match:
                kind, msb, lsb, names = match.groups()
                for name in names.split(","):
                    name = name.strip()
                    if not name:
                        raise NetlistError(f"{where}: unparsed declaration {statement[:80]}")
                    if msb is not None:
                        module.widths[name] = (int(msb), int(lsb))
                    if kind != "wire":
                        for bit in module.bits(name):
                            module.directions[bit] = kind
                continue
            if statement.startswith("assign "):
                sides = statement[7:].split("=")
                if len(sides) != 2:
                    raise NetlistError(f"{where}: unparsed assign {statement[:80]}")
                targets = module.expression(sides[0], where)
                sources = module.expression(sides[1], where)
                if len(targets) != len(sources):
                    raise NetlistError(f"{where}: assign of {len(sources)} bits to {len(targets)}")
                for target, source in zip(targets, sources):
                    module.aliases[source].append(target)
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise NetlistError(f"{where}: unparsed statement {statement[:80]}")
            cell, name, connections = match.group(1), match.group(2).strip(), match.group(3)
            pins = {}
            position = 0
            while position < len(connections):
                pin = PIN.match(connections, position)
                if not pin or pin.end() == position:
                    raise NetlistError(f"{where}: unparsed connection in {name}: {connections[position:position + 80]}")
                pins[pin.group(1)] = module.expression(pin.group(2), where)
                position = pin.end()
            if name in module.cells:
                raise NetlistError(f"{where}: instance {name} twice in {module.name}")
            module.cells[name] = (cell, pins)
        if module is not None:
            raise NetlistError(f"{path}: module {module.name} has no endmodule")
    # loads, with the pins of instances of read modules named by port bit
    for module in modules.values():
        for name, (cell, pins) in module.cells.items():
            child = modules.get(cell)
            for pin, nets in pins.items():
                if child is None:
                    if len(nets) > 1:
                        pass  # macro buses; no chain runs through them
                    for net in nets:
                        module.loads[net].append((name, pin))
                    continue
                bits = child.bits(pin)
                if nets and len(bits) != len(nets):
                    raise NetlistError(f"{module.name}: {name}.{pin} has {len(nets)} nets for {len(bits)} bits")
                for bit, net in zip(bits, nets):
                    module.loads[net].append((name, bit))
    return modules


def count_flops(stages):
    return sum(kind in ("scan", "plain") for kind, _ in stages)


def single(pins, pin):
    nets = pins.get(pin, [])
    return nets[0] if len(nets) == 1 else None


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.inside = {}  # (module, port bit) -> result of follow

    # what a net reaches through buffers, inverters and assigns: (kind, what, inversions)
    def reach(self, module, net):
        found = defaultdict(list)
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inversions = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out[") and module.directions.get(current) == "output":
                found["port"].append((current, inversions))
            for target in module.aliases.get(current, []):
                stack.append((target, inversions))
            for name, pin in module.loads.get(current, []):
                cell, pins = module.cells[name]
                if cell in self.modules:
                    if pin.startswith("scan_in[") and self.modules[cell].directions.get(pin) == "input":
                        found["child"].append(((name, pin), inversions))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    found["scan"].append((name, inversions))
                elif PLAIN_FLOP.match(cell) and pin == "D":
                    found["plain"].append((name, inversions))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A" and single(pins, "Y"):
                    stack.append((single(pins, "Y"), inversions + bool(INVERTER.match(cell))))
        return found

    # the chain from a net of a module to one of its scan_out ports:
    # (stages [(kind, hierarchical name)], inversions, end port, fault)
    def follow(self, module, net):
        stages = []
        inversions = 0
        visited = set()
        while True:
            found = self.reach(module, net)
            steps = found["scan"] + found["child"]
            if not steps and not found["port"]:
                steps = found["plain"]
            if len(steps) > 1:
                names = [str(step[0]) for step in steps[:2]]
                return stages, inversions, None, f"forks after {count_flops(stages)} flops into {names[0]} and {names[1]}"
            if not steps:
                if found["port"]:
                    if len(found["port"]) > 1:
                        return stages, inversions, None, f"reaches {len(found['port'])} scan_out ports at once"
                    port, extra = found["port"][0]
                    return stages, (inversions + extra) % 2, port, None
                return stages, inversions, None, f"ends after {count_flops(stages)} flops at {net} with no scan input or scan_out"
            what, extra = steps[0]
            if what in visited:
                return stages, inversions, None, f"loops back to {what} after {count_flops(stages)} flops"
            visited.add(what)
            inversions += extra
            if isinstance(what, tuple):
                name, port = what
                cell, pins = module.cells[name]
                child = self.modules[cell]
                key = (cell, port)
                if key not in self.inside:
                    self.inside[key] = self.follow(child, port)
                inner, inner_inversions, end, fault = self.inside[key]
                stages += [(kind, f"{name}/{flop}") for kind, flop in inner]
                if fault:
                    return stages, inversions, None, f"in {name} from {port}: {fault}"
                inversions += inner_inversions
                index = child.bits(end.split("[")[0]).index(end)
                nets = pins.get(end.split("[")[0], [])
                if not nets:
                    return stages, inversions, None, f"{name}.{end} is not connected"
                net = nets[index]
                stages.append(("through", f"{name} {port}->{end} {sum(kind == 'scan' for kind, _ in inner)}"))
                continue
            cell, pins = module.cells[what]
            stages.append(("scan" if SCAN_FLOP.match(cell) else "plain", what))
            output = single(pins, "QN") or single(pins, "Q")
            if output is None:
                return stages, inversions, None, f"{what} has no single output"
            inversions += "QN" in pins and bool(pins["QN"])
            net = output


def scan_flops(modules, module, prefix=""):
    names = []
    for name, (cell, _) in module.cells.items():
        if cell in modules:
            names += scan_flops(modules, modules[cell], f"{prefix}{name}/")
        elif SCAN_FLOP.match(cell):
            names.append(prefix + name)
    return names


def plain_flops(modules, module, prefix=""):
    names = []
    for name, (cell, _) in module.cells.items():
        if cell in modules:
            names += plain_flops(modules, modules[cell], f"{prefix}{name}/")
        elif PLAIN_FLOP.match(cell):
            names.append(prefix + name)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--most", type=int, default=700, help="flops allowed on one chain")
    parser.add_argument("--eco-spares", help="a metal-only ECO's table (group role pin net): its spare flops join the chains")
    parser.add_argument("netlist")
    parser.add_argument("chains", type=int)
    parser.add_argument("plusargs")
    parser.add_argument("modules", nargs="*")
    arguments = parser.parse_args()
    netlist, chains, plusargs = arguments.netlist, arguments.chains, arguments.plusargs
    faults = 0
    try:
        modules = read_netlists([netlist] + arguments.modules)
    except (NetlistError, OSError) as error:
        print(f"trace: FAIL, {error}")
        open(plusargs, "w").write("".join(f"+length{i}=0\n" for i in range(chains)) + "+flops=0\n")
        sys.exit(1)
    top = modules[re.match(r"\s*module\s+(\\\S+ |\w+)", re.sub(r"//[^\n]*", "", open(netlist).read())).group(1).strip()]
    for name, (cell, _) in top.cells.items():
        if cell in modules:
            print(f"hierarchy: {name} is a {cell}")
    tracer = Tracer(modules)
    flops = scan_flops(modules, top)
    used = set()
    if arguments.eco_spares:
        for line in open(arguments.eco_spares):
            fields = line.split()
            if fields and not fields[0].startswith("#") and len(fields) == 4 and fields[1] == "flop":
                used.add(f"spare_g{fields[0]}_flop")
        print(f"chains: {len(used)} spare flops used by the ECO: {', '.join(sorted(used)) or 'none'}")
        if not used:
            print("trace: FAIL, the ECO table names no spare flop")
            sys.exit(1)

    def idle_spare(name):
        return is_spare(name) and name not in used

    all_scan = [name for name in flops if not idle_spare(name)]
    spares = [name for name in flops if idle_spare(name)]
    all_plain = plain_flops(modules, top)
    on_chain = defaultdict(list)
    plain_on_chains = []
    longest = 0
    with open(plusargs, "w") as out:
        for index in range(chains):
            start = f"scan_in[{index}]"
            if top.directions.get(start) != "input":
                stages, inversions, end, fault = [], 0, None, f"no input port {start}"
            else:
                stages, inversions, end, fault = tracer.follow(top, start)
            if not fault and end != f"scan_out[{index}]":
                fault = f"ends on {end}, not scan_out[{index}]"
            flops = [name for kind, name in stages if kind in ("scan", "plain")]
            for kind, name in stages:
                if kind == "scan":
                    on_chain[name].append(index)
                elif kind == "plain":
                    plain_on_chains.append(name)
            if fault:
                faults += 1
                print(f"chain {index}: FAIL, {fault}")
                out.write(f"+length{index}=0\n")
                continue
            parts = []
            count = 0
            for kind, name in stages:
                if kind == "through":
                    if count:
                        parts.append(str(count))
                    parts.append(name)
                    count = 0
                elif kind == "plain":
                    if count:
                        parts.append(str(count))
                    parts.append(f"plain {name}")
                    count = 0
                elif "/" not in name:
                    count += 1
            if count:
                parts.append(str(count))
            print(f"chain {index}: {len(flops)} stages from scan_in to scan_out, "
                  f"{'inverting' if inversions else 'not inverting'}: {', '.join(parts)}; "
                  f"first {flops[0]}, last {flops[-1]}" if flops else "")
            for position, name in enumerate(flops):
                if "sync" in name:
                    print(f"chain {index}: note, synchronizer flop {name} is stage {position + 1} of {len(flops)}")
            if len(flops) > arguments.most:
                faults += 1
                print(f"chain {index}: FAIL, {len(flops)} flops, more than {arguments.most}")
            out.write(f"+length{index}={len(flops)}\n")
            longest = max(longest, len(flops))
        # the bench checks the total it measures against this count of flops
        out.write(f"+flops={len(all_scan) + len(plain_on_chains)}\n")
        # a chain that never delivers is given up after twice the longest traced chain, not after
        # the count of all flops, which the bench would wait for otherwise
        out.write(f"+limit={2 * longest + 16}\n")
    twice = [name for name, indices in on_chain.items() if len(indices) > 1]
    missing = [name for name in all_scan if name not in on_chain]
    threaded = [name for name in on_chain if idle_spare(name)]
    if threaded:
        faults += 1
        print(f"chains: FAIL, {len(threaded)} spare flops on chains, such as {threaded[0]}")
    if twice:
        faults += 1
        print(f"chains: FAIL, {len(twice)} scan flops on more than one chain, such as {twice[0]}")
    if not faults and missing:
        faults += 1
        print(f"chains: FAIL, {len(all_scan) - len(missing)} of {len(all_scan)} scan flops are on chains, "
              f"{missing[0]} is not")
    left = [name for name in all_plain if name not in plain_on_chains]
    print(f"chains: {len(all_scan)} scan flops and {len(spares)} spare flops, {len(plain_on_chains)} plain flops on chains, "
          f"{len(left)} plain flops left off the chains{': ' + ', '.join(left[:8]) if left else ''}")
    print(f"trace: {chains - min(faults, chains)} passed, {faults} failed")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
