import json
import sys

source, target = sys.argv[1:3]
statistics = json.load(open(source))

# Half as many standard cells again, with the macros left as they are.
for module in statistics["modules"].values():
    counts = module["num_cells_by_type"]
    for master in counts:
        if not master.startswith("fakeram"):
            counts[master] = counts[master] * 3 // 2
json.dump(statistics, open(target, "w"), indent=3)
print(f"inflate_stat: standard cell counts raised by half in {target}")
