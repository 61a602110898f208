"""Scratch script of run r20, not run by make: the Elmore delay of the wire from a net's driver to
each register clock pin, from the net's section of a SPEF file (capacitance to ground and the
resistor tree), with 0.6 fF at each clock pin. Prints the five latest pins.

    python3 runs/r20/elmore.py build/cfg_hold/grt/repaired_SS.spef clk_leaf_255_net12625 clk_leaf_25512625
"""
import collections
import sys


def net_section(path, net):
    caps = collections.defaultdict(float)
    edges = collections.defaultdict(list)
    inside = False
    part = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == '*D_NET':
            inside = fields[1] == net
            continue
        if not inside:
            continue
        if fields[0] in ('*CAP', '*RES', '*CONN'):
            part = fields[0]
        elif fields[0] == '*END':
            break
        elif part == '*CAP' and len(fields) == 3:
            caps[fields[1]] += float(fields[2])
        elif part == '*RES' and len(fields) == 4:
            edges[fields[1]].append((fields[2], float(fields[3])))
            edges[fields[2]].append((fields[1], float(fields[3])))
    if not edges:
        sys.exit(f'elmore: no resistors for net {net} in {path}')
    return caps, edges


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    path, net, driver = sys.argv[1:]
    caps, edges = net_section(path, net)
    roots = [node for node in edges if node.startswith(driver + ':')]
    if len(roots) != 1:
        sys.exit(f'elmore: {len(roots)} nodes of driver {driver} in net {net}')
    root = roots[0]
    parent = {root: None}
    resistance = {root: 0.0}
    order = [root]
    stack = [root]
    while stack:
        node = stack.pop()
        for other, value in edges[node]:
            if other not in parent:
                parent[other] = node
                resistance[other] = value
                order.append(other)
                stack.append(other)
    if len(order) != len(edges):
        sys.exit(f'elmore: {len(edges) - len(order)} nodes not reached from the driver')
    below = {node: caps.get(node, 0.0) + (0.6 if node.endswith(':CLK') else 0.0) for node in order}
    for node in reversed(order):
        if parent[node] is not None:
            below[parent[node]] += below[node]
    delay = {root: 0.0}
    for node in order[1:]:
        # kilo-ohm times femtofarad is picoseconds
        delay[node] = delay[parent[node]] + resistance[node] * below[node]
    pins = sorted((delay[node], node) for node in order if node.endswith(':CLK'))
    print(f'{net} in {path}: {len(order)} nodes, {below[root]:.2f} fF with the pins')
    for value, node in pins[-5:]:
        print(f'  {value:.2f} ps {node}')


main()
