#!/usr/bin/env python3
import re
import sys


def pin_block(text, keyword, name):
    start = text.find('%s("%s") {\n' % (keyword, name))
    if start < 0:
        sys.exit("no %s %s" % (keyword, name))
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return start, position + 1
    sys.exit("%s %s is not closed" % (keyword, name))


def move_pin(text):
    match = re.search(r"(  PIN s_axis_tdata\[5\]\n(?:.*\n)*?\s+RECT\s+)([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", text)
    x1, y1, x2, y2 = (float(value) for value in match.groups()[1:])
    print("views_fault: s_axis_tdata[5] moved 2 um east, from x %.3f to %.3f" % (x1, x1 + 2.0))
    return text[:match.start(2)] + "%.3f %.3f %.3f %.3f" % (x1 + 2.0, y1, x2 + 2.0, y2) + text[match.end(5):]


def open_layer(text):
    obstructions = text.index("  OBS\n")
    match = re.compile(r"    LAYER M6 ;\n(\s+RECT[^\n]*\n)+").search(text, obstructions)
    print("views_fault: the M6 obstruction removed from the abstract")
    return text[:match.start()] + text[match.end():]


def flip_direction(text):
    start, end = pin_block(text, "pin", "s_axis_tready")
    block = text[start:end].replace("direction : output;", "direction : input;", 1)
    print("views_fault: s_axis_tready made an input in the Liberty")
    return text[:start] + block + text[end:]


def unmark_clock(text):
    start, end = pin_block(text, "pin", "cfg_clk")
    block = text[start:end].replace("      clock : true;\n", "", 1)
    print("views_fault: clock : true taken off cfg_clk in the Liberty")
    return text[:start] + block + text[end:]


def loosen_setup(text):
    start, end = pin_block(text, "pin", "s_axis_tvalid")
    block = text[start:end]
    setup = block.index("timing_type : setup_rising;")
    tail = re.sub(r'values\("([-\d.]+)"\)', lambda match: 'values("%.5f")' % (float(match.group(1)) - 60.0),
                  block[setup:], count=2)
    print("views_fault: the setup constraints of s_axis_tvalid lowered by 60 ps in the Liberty")
    return text[:start] + block[:setup] + tail + text[end:]


def drop_arcs(text):
    start, end = pin_block(text, "pin", "m_axis_tready")
    block = text[start:end]
    first = block.index("      timing() {")
    print("views_fault: every timing arc of m_axis_tready removed from the Liberty")
    return text[:start] + block[:first].rstrip() + "\n    }" + text[end:]


FAULTS = {
    "move_pin": move_pin,
    "open_layer": open_layer,
    "flip_direction": flip_direction,
    "unmark_clock": unmark_clock,
    "loosen_setup": loosen_setup,
    "drop_arcs": drop_arcs,
}

if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
    sys.exit("usage: views_fault.py {%s} SOURCE TARGET" % "|".join(FAULTS))
with open(sys.argv[2]) as source:
    text = source.read()
changed = FAULTS[sys.argv[1]](text)
if changed == text:
    sys.exit("views_fault: %s changed nothing" % sys.argv[1])
with open(sys.argv[3], "w") as target:
    target.write(changed)
