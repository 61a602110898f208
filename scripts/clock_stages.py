"""Sums up the table of scripts/clock_stages.tcl by stage of the clk tree.

Each register clock pin's chain runs from the sink up to the port. The arrival at the clock input
of the last cell below the upper tree (a clock gate, a branch buffer or a cell put ahead of them)
splits the chain in two: the upper tree, which the tree builder balanced, and the stages below it.
The stages below are split again at the leaf buffer's input (or at the input of the cell that drives
the register, where no leaf buffer is on the way). SRAM clock pins hang on the upper tree
and are left out.

    python3 scripts/clock_stages.py TABLE
"""
import re
import sys
from collections import defaultdict


def fail(reason):
    print(f"CLOCK STAGES FAIL: {reason}")
    sys.exit(2)


UPPER = re.compile(r"^(clkbuf_|clk_trunk|clk_root)")


def read(path):
    sinks = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 2 or (len(fields) - 2) % 4:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                arrival = float(fields[1])
                chain = [(fields[i], fields[i + 1], float(fields[i + 2]), float(fields[i + 3]))
                         for i in range(2, len(fields), 4)]
            except ValueError as error:
                fail(f"{path}:{number}: {error}")
            sinks.append((fields[0], arrival, chain))
    if not sinks:
        fail(f"{path} lists no clock pin")
    return sinks


def spread(label, values):
    values = sorted(values)
    n = len(values)
    print(f"{label:44s} {n:6d} {values[0]:7.1f} {values[n // 20]:7.1f} {values[n // 2]:7.1f} "
          f"{values[-1 - n // 20]:7.1f} {values[-1]:7.1f}")


def main():
    if len(sys.argv) != 2:
        fail("usage: clock_stages.py TABLE")
    sinks = read(sys.argv[1])
    upper_end, below, leaf_stage, totals = [], [], [], []
    by_path = defaultdict(list)
    stages = defaultdict(list)
    seen = set()
    for name, arrival, chain in sinks:
        split = next((i for i, cell in enumerate(chain) if UPPER.match(cell[0])), None)
        if split is None:
            fail(f"{name}: no upper tree cell in its chain")
        if split == 0:
            continue
        lower = chain[:split]
        top = lower[-1]
        # A gate behind another gate drives its registers itself, in place of a leaf buffer.
        leaf = next((cell for cell in lower if "_leaf_" in cell[0]), lower[0])
        upper_end.append(top[2])
        below.append(leaf[2] - top[2])
        leaf_stage.append(arrival - leaf[2])
        totals.append(arrival)
        kinds = " > ".join(kind(cell) for cell in reversed(lower))
        by_path[kinds].append(arrival)
        if len(lower) == 2 and top[1].startswith("ICG") and "_leaf_" in leaf[0] and leaf[0] not in seen:
            seen.add(leaf[0])
            stages[(short(top[1]), short(leaf[1]))].append(leaf[2] - top[2])
    print(f"{'ps at the flops':44s} {'pins':>6s} {'min':>7s} {'5%':>7s} {'median':>7s} {'95%':>7s} {'max':>7s}")
    spread("arrival at the flops", totals)
    spread("upper tree: arrival at the first cell below", upper_end)
    spread("from there to the leaf buffer's input", below)
    spread("leaf stage: leaf buffer's input to the flop", leaf_stage)
    print()
    print("Kinds of chain below the upper tree, by arrival at the flops:")
    for kinds, values in sorted(by_path.items(), key=lambda item: -len(item[1])):
        print(f"  {len(values):6d}  {min(values):6.1f} {sum(values) / len(values):6.1f} {max(values):6.1f}  {kinds}")
    print()
    print("Gate and leaf: the gate's stage (gate input to leaf input) by the gate's and the leaf's cell:")
    for (gate, leaf), values in sorted(stages.items(), key=lambda item: (item[0][0], -len(item[1]))):
        print(f"  {len(values):4d} leaves  {min(values):5.1f} {sum(values) / len(values):5.1f} {max(values):5.1f}  "
              f"{gate} > {leaf}")

def short(master):
    return master.replace("_ASAP7_75t", "")


def kind(cell):
    name, master = cell[0], cell[1]
    if master.startswith("ICG"):
        return "gate"
    for prefix, label in (("clk_leaf", "leaf"), ("clk_branch", "branch"), ("clk_delay", "delay"),
                          ("clock_slew", "slew buffer"), ("cfg_clk", "cfg")):
        if name.startswith(prefix):
            return label
    return master


if __name__ == "__main__":
    main()
