#!/usr/bin/env python3
# Run r19, scratch measurement, not run by make: the ratio of each register clock pin's slew on the
# final extraction to its slew on global-route wires, by the global-route figure.
#   python3 runs/r19/slew_ratio.py GLOBAL_ROUTE.tsv FINAL.tsv
import sys


def read(path):
    table = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        pin, slew = line.rstrip("\n").split("\t")
        table[pin] = float(slew)
    return table


global_route, final = read(sys.argv[1]), read(sys.argv[2])
pins = [pin for pin in global_route if pin in final and global_route[pin] > 0]
if not pins:
    sys.exit("slew_ratio: no pin in both tables")
print(f"{len(pins)} pins in both tables; global route worst {max(global_route.values()):.1f} ps, final worst {max(final.values()):.1f} ps")
for low in (20, 30, 35, 40, 45, 50, 55):
    over = [pin for pin in pins if global_route[pin] > low]
    if not over:
        print(f"over {low} ps on global-route wires: no pin")
        continue
    ratios = sorted(final[pin] / global_route[pin] for pin in over)
    print(f"over {low} ps on global-route wires: {len(over)} pins, final/global route at most {ratios[-1]:.3f}, "
          f"99th percentile {ratios[int(0.99 * len(ratios))]:.3f}, final at most {max(final[pin] for pin in over):.1f} ps")
