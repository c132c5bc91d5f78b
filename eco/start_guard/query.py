"""Nets of the routed top that the START guard needs, found by their function over the outputs of
named registers, from the cells' Liberty functions. Writes a Tcl file of set commands."""
import argparse
import glob
import gzip
import re

parser = argparse.ArgumentParser()
parser.add_argument('--netlist', required=True)
parser.add_argument('--liberty', required=True, help='folder of the kit\'s NLDM views')
parser.add_argument('--out', required=True)
args = parser.parse_args()

# output functions of the combinational cells
functions = {}
for path in glob.glob(args.liberty + '/*_TT_*.lib*'):
    opener = gzip.open if path.endswith('.gz') else open
    text = opener(path, 'rt').read()
    for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        end = text.find('cell (', cell.end())
        body = text[cell.end():end if end > 0 else len(text)]
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)', body):
            attributes = pin.group(2)
            function = re.search(r'function\s*:\s*"([^"]+)"', attributes)
            if function and re.search(r'direction\s*:\s*output', attributes):
                functions.setdefault(cell.group(1), {})[pin.group(1)] = function.group(1)

# instances and nets
text = open(args.netlist).read()
instances = {}
drivers = {}
loads = {}
for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.S | re.M):
    master, name, body = match.groups()
    if master in ('module', 'input', 'output', 'wire', 'assign'):
        continue
    name = name.lstrip('\\')
    pins = {pin: net.strip().lstrip('\\') for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body)}
    instances[name] = (master, pins)
    outputs = functions.get(master, {})
    for pin, net in pins.items():
        if pin in outputs or pin in ('QN', 'Q'):
            drivers[net] = (name, pin)
        else:
            loads.setdefault(net, []).append((name, pin))

def is_register(master):
    return master.startswith(('SDF', 'DFF'))

registers = {}
for name, (master, pins) in instances.items():
    if is_register(master):
        registers[re.sub(r'\$.*', '', name)] = (name, pins)

def register_output(key):
    if key not in registers:
        raise SystemExit(f'query: no register {key}')
    return registers[key][1]['QN']

def support(net, limit):
    leaves, stack, seen = set(), [net], set()
    while stack:
        item = stack.pop()
        if item in seen:
            continue
        seen.add(item)
        driver = drivers.get(item)
        if driver is None:
            leaves.add(item)
            continue
        master, pins = instances[driver[0]]
        if is_register(master) or master not in functions or master.startswith('TIE'):
            leaves.add(item)
            continue
        stack.extend(net_in for pin, net_in in pins.items() if pin not in functions[master])
        if len(leaves) > limit:
            return None
    return leaves

def evaluate(net, values, mask, memo):
    if net in values:
        return values[net]
    if net in memo:
        return memo[net]
    name, pin = drivers[net]
    master, pins = instances[name]
    if master.startswith('TIEHI'):
        return mask
    if master.startswith('TIELO'):
        return 0
    scope = {p: evaluate(n, values, mask, memo) for p, n in pins.items() if p not in functions[master]}
    expression = functions[master][pin].replace('!', '~').replace('*', '&').replace('+', '|')
    value = eval(expression, {}, scope) & mask
    memo[net] = value
    return value

def truth_table(net, leaves):
    """value of net over every assignment of the leaves, and each leaf's own pattern"""
    leaves = sorted(leaves)
    size = 1 << len(leaves)
    mask = (1 << size) - 1
    patterns = {}
    for bit, leaf in enumerate(leaves):
        patterns[leaf] = sum(1 << index for index in range(size) if index >> bit & 1)
    return evaluate(net, patterns, mask, {}), patterns, mask

def fanout(nets, depth):
    found, front = set(), set(nets)
    for _ in range(depth):
        following = set()
        for net in front:
            for name, pin in loads.get(net, []):
                master, pins = instances[name]
                if is_register(master) or master not in functions:
                    continue
                following.update(pins[p] for p in functions[master] if p in pins)
        found |= following
        front = following
    return found

def matching(candidates, leaves, wanted):
    """nets among candidates whose function over exactly these leaves equals wanted(patterns, mask)"""
    result = []
    for net in sorted(candidates):
        cone = support(net, len(leaves))
        if cone is None or cone != set(leaves):
            continue
        value, patterns, mask = truth_table(net, leaves)
        if value == wanted(patterns, mask):
            result.append(net)
    return result

def tcl_list(items):
    return '{' + ' '.join('{' + item + '}' for item in items) + '}'

lines = []

# the START pulse: start_launch & ~start_seen, from the QN of both
launch = register_output('u_config_registers.start_launch')
seen = register_output('u_config_registers.start_seen')
pulse = matching(fanout([launch, seen], 3), [launch, seen], lambda p, m: ~p[launch] & p[seen] & m)
gates = []
for net in pulse:
    name, _ = drivers[net]
    pins = instances[name][1]
    gates += [(name, pin) for pin, value in pins.items() if value == seen]
if len(gates) != 1:
    raise SystemExit(f'query: {len(gates)} gates form the START pulse from start_seen, not 1')
lines.append(f'set query_start_gate {{{gates[0][0]}}}')
lines.append(f'set query_start_pin {gates[0][1]}')

# the largest AND of the tone count's QN outputs, left == 0 over its bits
left = [register_output(f'u_input_slice.left[{bit}]') for bit in range(12)]
best = None
for net in sorted(fanout(left, 6)):
    cone = support(net, 12)
    if cone is None or not cone <= set(left) or len(cone) < 2:
        continue
    value, patterns, mask = truth_table(net, cone)
    every = mask
    for leaf in cone:
        every &= patterns[leaf]
    if value == every and (best is None or len(cone) > len(best[1])):
        best = (net, cone)
if best is None:
    raise SystemExit('query: no AND of the tone count bits')
missing = [bit for bit in range(12) if left[bit] not in best[1]]
if len(missing) != 2:
    raise SystemExit(f'query: the largest AND of the tone count lacks {len(missing)} bits, not 2')
lines.append(f'set query_left_and {{{best[0]}}}')
lines.append(f'set query_left_rest {tcl_list(left[bit] for bit in missing)}')

# word 4 (STATUS) not addressed, over read_addr[15:2]
address = [register_output(f'u_axi_lite_slave.read_addr[{bit}]') for bit in range(2, 16)]
def not_status(patterns, mask):
    hit = mask
    for bit, leaf in zip(range(2, 16), address):
        one = bit == 4
        # the QN output is the complement of the address bit
        hit &= ~patterns[leaf] if one else patterns[leaf]
    return ~hit & mask
lines.append(f'set query_not_status {tcl_list(matching(fanout(address, 6), address, not_status))}')

# a read is issued: ar_held & ~axi_rvalid
held = register_output('u_axi_lite_slave.ar_held')
rvalid = register_output('u_axi_lite_slave.axi_rvalid')
issued = matching(fanout([held, rvalid], 3), [held, rvalid], lambda p, m: ~p[held] & p[rvalid] & m)
lines.append(f'set query_read_issued {tcl_list(issued)}')

for line in lines:
    if line.endswith('{}'):
        raise SystemExit(f'query: nothing found for {line.split()[1]}')
open(args.out, 'w').write('\n'.join(lines) + '\n')
print('\n'.join(lines))
