import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# Every cell instance is written a second time under a new name, so the netlist holds each cell twice.
instance = re.compile(r"^(\s*)([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\n(.*?\);\n)", re.M | re.S)
copies = []


def duplicate(match):
    indent, cell, name, connections = match.groups()
    if cell in ("module", "input", "output", "wire", "assign"):
        return match.group(0)
    copies.append(name)
    return match.group(0) + f"{indent}{cell} copy_{len(copies)} (\n{connections}"


text = instance.sub(duplicate, text)
if not copies:
    sys.exit(f"duplicate_cells: no cell instance found in {source}")
open(target, "w").write(text)
print(f"duplicate_cells: {len(copies)} cells written twice in {target}")
