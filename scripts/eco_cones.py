"""Fan-in cones of the registers that a functional ECO adds or changes.

Reads the new and the old synthesized netlist as Yosys JSON and the instance names of the start
database, and writes a Tcl file for flow/lib/functional_eco.tcl. A cone runs back from a register's
D pin through combinational cells and stops at registers, macros, ports and constants, and at any net
that the old netlist already has. A net of the old netlist counts as the same when both read the same
registers and ports, at most 16 of them, and agree on every value of those, and its driving cell must
still be in the database. Random values pick the candidates and the full truth table decides, because
two nets that read many leaves can agree on a thousand random values and still differ (the band-start
enable of u_input.edge_flag_q did). ABC rebuilds shared logic differently when the RTL changes, so
nets are matched by function, not by structure. Registers are
matched by name without the suffix that Yosys appends to a flop's name ($_DFF_P_ and the like).
"""
import argparse
import glob
import hashlib
import json
import random
import re
import sys

REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fakeram")


def register_key(name):
    return name.split("$_")[0]


def tcl_word(text):
    return "{" + text + "}"


def load_module(path, top):
    with open(path) as channel:
        return json.load(channel)["modules"][top]


def output_drivers(module):
    driver = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                driver[bit] = ("port", name if len(port["bits"]) == 1 else f"{name}[{index}]", None)
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                for index, bit in enumerate(bits):
                    driver[bit] = ("cell", name, pin if len(bits) == 1 else f"{pin}[{index}]")
    return driver


# CELL FUNCTIONS
# The Liberty function of each output pin, as a Python expression on integers used as bit vectors.
def liberty_functions(folder):
    functions = {}
    for path in glob.glob(f"{folder}/*.lib"):
        cell = pin = None
        with open(path) as channel:
            for line in channel:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    text = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = text
    return functions


# EVALUATION
# Every net is computed from its driver's Liberty function, on integers used as bit vectors, back
# to the leaves, whose values leaf_value gives. Where support is a dict, it gets the leaves that
# each net reads.
def evaluate(module, driver, functions, starts, leaf_value, mask, support=None):
    cells = module["cells"]
    value = {}
    for start in starts:
        stack = [start]
        while stack:
            bit = stack[-1]
            if bit in value:
                stack.pop()
                continue
            leaf = leaf_name(module, driver, bit)
            if leaf is not None:
                constant = leaf.startswith("const")
                if constant:
                    value[bit] = mask if leaf.endswith("1") else 0
                else:
                    value[bit] = leaf_value(leaf)
                if support is not None:
                    support[bit] = frozenset() if constant else frozenset([leaf])
                stack.pop()
                continue
            _, name, pin = driver[bit]
            cell = cells[name]
            inputs = {input_pin: bits[0] for input_pin, bits in cell["connections"].items()
                      if cell["port_directions"].get(input_pin) == "input"}
            waiting = [input_bit for input_bit in inputs.values() if input_bit not in value]
            if waiting:
                stack.extend(waiting)
                continue
            text = functions.get((cell["type"], pin))
            if text is None:
                sys.exit(f"eco_cones: no Liberty function for {cell['type']} pin {pin}")
            if text.strip() in ("0", "1"):
                value[bit] = mask if text.strip() == "1" else 0
            else:
                names = {input_pin: value[input_bit] for input_pin, input_bit in inputs.items()}
                value[bit] = eval(text, {"__builtins__": {}}, names) & mask
            if support is not None:
                support[bit] = frozenset().union(*(support[input_bit] for input_bit in inputs.values()))
            stack.pop()
    return value


# TRUTH TABLES
# Each leaf of the support takes the column of one variable of the full table, so that one pass
# over the cone gives the function on every value of its support.
def truth_table(module, driver, functions, bit, leaves):
    width = 1 << len(leaves)
    column = {}
    for index, leaf in enumerate(leaves):
        pattern = 0
        for row in range(width):
            if row >> index & 1:
                pattern |= 1 << row
        column[leaf] = pattern
    return evaluate(module, driver, functions, [bit], column.__getitem__, (1 << width) - 1)[bit]


# RANDOM SIMULATION
# Every register output, port and macro output gets the same random values in both netlists, by its
# name, and each net's value and its support (the leaves that it reads) follow from its driver.
WIDTH = 1024
MASK = (1 << WIDTH) - 1


def leaf_name(module, driver, bit):
    if bit in ("0", "1", "x", "z"):
        return f"const {bit}"
    kind, name, pin = driver.get(bit, ("open", str(bit), None))
    if kind != "cell":
        return f"{kind} {name}"
    cell_type = module["cells"][name]["type"]
    if REGISTER.match(cell_type):
        return f"register {register_key(name)} {pin}"
    if MACRO.match(cell_type) or CLOCK_GATE.match(cell_type):
        return f"macro {name} {pin}"
    return None


def random_value(leaf):
    seed = int(hashlib.sha256(leaf.encode()).hexdigest(), 16)
    return random.Random(seed).getrandbits(WIDTH)


def simulate(module, driver, functions):
    support = {}
    value = evaluate(module, driver, functions, list(driver), random_value, MASK, support)
    return value, support


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist_json")
    parser.add_argument("old_netlist_json")
    parser.add_argument("start_instances", help="instance names and masters of the start database")
    parser.add_argument("--liberty", required=True, help="folder of the cells' Liberty files")
    parser.add_argument("--top", default="crabapple_psm")
    parser.add_argument("--changed", nargs="*", default=[], help="registers whose cones change")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    module = load_module(args.netlist_json, args.top)
    old_module = load_module(args.old_netlist_json, args.top)
    instances = {}
    with open(args.start_instances) as channel:
        for line in channel:
            name, master = line.split()
            instances[name.replace("\\", "")] = master
    cells = module["cells"]
    driver = output_drivers(module)
    old_cells = old_module["cells"]
    start = {register_key(name) for name, master in instances.items() if REGISTER.match(master)}

    # NETS OF THE OLD NETLIST
    functions = liberty_functions(args.liberty)
    new_value, new_support = simulate(module, driver, functions)
    old_driver = output_drivers(old_module)
    old_value, old_support = simulate(old_module, old_driver, functions)
    old_nets = {}
    for bit, bits_value in old_value.items():
        kind, name, pin = old_driver[bit]
        if (kind == "cell" and name in instances and not REGISTER.match(old_cells[name]["type"])
                and bits_value not in (0, MASK)):
            old_nets.setdefault(bits_value, []).append((name, pin, bit))

    def old_net_for(bit):
        support = new_support.get(bit, frozenset())
        if len(support) > 16:
            return None
        leaves = sorted(support)
        table = None
        for name, pin, old_bit in old_nets.get(new_value.get(bit), []):
            if old_support[old_bit] != support:
                continue
            if table is None:
                table = truth_table(module, driver, functions, bit, leaves)
            if table == truth_table(old_module, old_driver, functions, old_bit, leaves):
                return name, pin
        return None

    registers = {register_key(name): name for name, cell in cells.items() if REGISTER.match(cell["type"])}
    added = sorted(key for key in registers if key not in start)
    missing = sorted(key for key in start if key not in registers)
    unknown = [key for key in args.changed if key not in registers]
    if unknown:
        sys.exit(f"eco_cones: changed registers not in the new netlist: {' '.join(unknown)}")

    # CONES
    cone_cells = {}
    leaves = {}
    targets = added + list(args.changed)

    def net_of(bit):
        return f"{args.prefix}_net_{bit}"

    def visit(bit):
        if bit in ("0", "1"):
            leaves[net_of(bit)] = ("const", bit)
            return
        if bit not in driver:
            sys.exit(f"eco_cones: bit {bit} has no driver")
        kind, name, pin = driver[bit]
        if kind == "port":
            leaves[net_of(bit)] = ("port", name)
            return
        cell = cells[name]
        if REGISTER.match(cell["type"]):
            key = register_key(name)
            leaves[net_of(bit)] = ("register" if key in start else "added", key, pin)
            return
        if MACRO.match(cell["type"]):
            leaves[net_of(bit)] = ("macro", name, pin)
            return
        if CLOCK_GATE.match(cell["type"]):
            sys.exit(f"eco_cones: a data cone reaches the clock gate {name}")
        if name in cone_cells:
            return
        same = old_net_for(bit)
        if same is not None:
            leaves[net_of(bit)] = ("cell",) + same
            return
        cone_cells[name] = cell
        for input_pin, bits in cell["connections"].items():
            if cell["port_directions"].get(input_pin) == "input":
                for input_bit in bits:
                    visit(input_bit)

    for key in targets:
        cell = cells[registers[key]]
        visit(cell["connections"]["D"][0])

    # CLOCK NETS
    # A new flop goes on the clock net of an old register that the new netlist clocks from the same
    # net. The layout picks the nearest of them.
    by_clock = {}
    for key, name in registers.items():
        if key in start:
            by_clock.setdefault(cells[name]["connections"]["CLK"][0], []).append(key)

    def candidates(key):
        found = by_clock.get(cells[registers[key]]["connections"]["CLK"][0], [])
        if not found:
            sys.exit(f"eco_cones: no old register shares the clock of {key}")
        return sorted(found)

    # OUTPUT
    with open(args.out, "w") as channel:
        channel.write("# Written by scripts/eco_cones.py from the new netlist; do not edit.\n")
        channel.write("set eco_added {\n")
        for key in added:
            cell = cells[registers[key]]
            channel.write(f"  {{{tcl_word(registers[key])} {cell['type']} {{{' '.join(map(tcl_word, candidates(key)))}}} "
                          f"{net_of(cell['connections']['D'][0])} {net_of(cell['connections']['QN'][0])}}}\n")
        channel.write("}\n")
        channel.write("set eco_changed {\n")
        for key in args.changed:
            cell = cells[registers[key]]
            channel.write(f"  {{{tcl_word(key)} {net_of(cell['connections']['D'][0])}}}\n")
        channel.write("}\n")
        channel.write("set eco_cells {\n")
        for name in sorted(cone_cells):
            cell = cone_cells[name]
            pins = []
            for pin, bits in sorted(cell["connections"].items()):
                if len(bits) != 1:
                    sys.exit(f"eco_cones: {name}/{pin} is a bus")
                pins += [pin, net_of(bits[0])]
            channel.write(f"  {{{tcl_word(name)} {cell['type']} {{{' '.join(pins)}}}}}\n")
        channel.write("}\n")
        channel.write("set eco_leaves {\n")
        for net, leaf in sorted(leaves.items()):
            channel.write(f"  {net} {{{' '.join(tcl_word(str(part)) for part in leaf)}}}\n")
        channel.write("}\n")

    print(f"eco_cones: {len(added)} registers added, {len(args.changed)} changed, "
          f"{len(cone_cells)} cone cells, {len(leaves)} leaves")
    for key in added:
        print(f"eco_cones: added {key}, {len(candidates(key))} old registers share its clock")
    for key in missing:
        print(f"eco_cones: register {key} of the start database is not in the new netlist")
    if missing:
        sys.exit(f"eco_cones: {len(missing)} registers of the start database are missing")


if __name__ == "__main__":
    main()
