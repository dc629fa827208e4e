#!/usr/bin/env python3
# Input cones of changed registers

import re
import sys
from collections import Counter

OUTPUT_PINS = {'Y', 'QN', 'Q', 'CON', 'SN', 'GCLK', 'H', 'L'}
SKIP = ('module', 'input', 'output', 'wire', 'assign')


def is_boundary(kind):
    return kind.startswith('DFF') or kind.startswith('fake') or kind.startswith('ICG')


# Read the cells, the driver of every net and the assigns of a flat netlist
def parse(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'^\s+(\w+)\s+(\\?\S+)\s*\((.*?)\);', text, re.S | re.M):
        kind, name, body = match.groups()
        if kind in SKIP:
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body)}
        cells[name.lstrip('\\')] = (kind, pins)
    if not cells:
        sys.exit(f'{path}: no cells found')
    assigns = {left.strip(): right.strip() for left, right in re.findall(r'assign\s+(.+?)\s*=\s*(.+?);', text)}
    driver = {}
    for name, (kind, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
    return cells, driver, assigns


# Collect the combinational cells behind a set of nets, stopping at registers, memories and ports
def cone(cells, driver, assigns, nets):
    found = set()
    visited = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        if net in assigns:
            stack.append(assigns[net])
        name = driver.get(net)
        if name is None or name in found:
            continue
        kind, pins = cells[name]
        if is_boundary(kind):
            continue
        found.add(name)
        stack.extend(net for pin, net in pins.items() if pin not in OUTPUT_PINS)
    return found


# Give each cell a signature of its function and its inputs, down to registers and ports
def signatures(cells, driver, assigns, names):
    memo = {}

    def net_signature(net):
        while net in assigns:
            net = assigns[net]
        name = driver.get(net)
        if name is None:
            return hash(('port', re.sub(r'_\d+_', '_', net)))
        if is_boundary(cells[name][0]):
            return hash(('register', name))
        return cell_signature(name)

    def cell_signature(name):
        if name in memo:
            return memo[name]
        memo[name] = 0
        kind, pins = cells[name]
        function = re.sub(r'x\d+(p\d+)?(_f)?_ASAP7_75t_\w+$', '', kind)
        inputs = tuple(sorted(net_signature(net) for pin, net in pins.items() if pin not in OUTPUT_PINS))
        memo[name] = hash((function, inputs))
        return memo[name]

    return {name: cell_signature(name) for name in names}


def load(path, pattern):
    cells, driver, assigns = parse(path)
    targets = [pins['D'] for name, (kind, pins) in cells.items()
               if kind.startswith('DFF') and re.search(pattern, name)]
    names = cone(cells, driver, assigns, targets)
    return cells, len(targets), names, signatures(cells, driver, assigns, names)


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit('usage: netlist_cones.py A_NETLIST B_NETLIST REGISTER_PATTERN [A_REGISTER_PATTERN]')
    a_path, b_path, pattern = sys.argv[1:4]
    reference = sys.argv[4] if len(sys.argv) == 5 else pattern

    a_cells, a_registers, a_cone, a_signatures = load(a_path, reference)
    b_cells, b_registers, b_cone, b_signatures = load(b_path, pattern)
    if b_registers == 0:
        sys.exit(f'{b_path}: no register matches {pattern}')

    # Match B cells against identical A cells, one for one
    left = Counter(a_signatures.values())
    unmatched = []
    for name in sorted(b_cone):
        if left[b_signatures[name]] > 0:
            left[b_signatures[name]] -= 1
        else:
            unmatched.append(name)

    print(f'A: {a_registers} registers, {len(a_cone)} cells in their input cones')
    print(f'B: {b_registers} registers, {len(b_cone)} cells in their input cones')
    print(f'B cells with no identical cell in the A cones: {len(unmatched)}')
    kinds = Counter(re.sub(r'_ASAP7_75t_\w+$', '', b_cells[name][0]) for name in unmatched)
    print('  ' + ', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items())))


if __name__ == '__main__':
    main()
