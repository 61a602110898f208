#!/usr/bin/env python3
import argparse
import os
import re
import sys

DESIGN = "crabapple_psm"

# FROZEN OUTLINE AND PINS
# Die coordinates in um from the south-west corner, as floorplan.tcl places them at RTL freeze.
DIE_WIDTH = 219.51
DIE_HEIGHT = 146.34
CORE_MARGIN = 1.08
KEEPOUT = (DIE_WIDTH - 20.0, 0.0, DIE_WIDTH, 20.0)
KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4")
LUMA_HEIGHT = 46.8
MIDDLE = DIE_HEIGHT / 2
WEST_TOP = DIE_HEIGHT - CORE_MARGIN - LUMA_HEIGHT - 2.0

# edge, layer, first and last pin centre, buses in order (bit 0 first)
PIN_GROUPS = [
    ("north", "M5", 80.0, min(220.0, DIE_WIDTH - 2.0),
     ["s_axis_tdata", "s_axis_tuser", "s_axis_tlast", "s_axis_tvalid", "s_axis_tready"]),
    ("south", "M5", 110.0, min(205.0, DIE_WIDTH - 20.0 - 2.0),
     ["m_axis_tdata", "m_axis_tuser", "m_axis_tlast", "m_axis_tvalid", "m_axis_tready"]),
    ("west", "M4", MIDDLE - 4.5, MIDDLE + 4.5, ["cfg_rst_n", "cfg_clk", "clk", "rst_n"]),
    ("west", "M4", MIDDLE + 6.0, WEST_TOP, ["cfg_req", "cfg_we", "cfg_addr", "cfg_wdata", "cfg_ack", "cfg_rdata"]),
    ("west", "M4", 6.0, MIDDLE - 6.0, ["scan_en", "scan_mode", "scan_in", "scan_out"]),
]

# Supply straps of the block mesh (pdn.tcl)
SUPPLY_LAYER = "M9"
SUPPLY_WIDTH = 1.6
SUPPLY_PITCH = 21.6
SUPPLY_NETS = {"VDD": "POWER", "VSS": "GROUND"}

# Timing model agreement, in ps (derived in the integration notes)
DERATE = 0.05
SLEW_ALLOWANCE = 10.0
CAPACITANCE_RANGE = 0.08

TOLERANCE = 0.0005
failures = 0


class CheckError(Exception):
    pass


def result(name, passed, text):
    global failures
    print("%-4s %-16s %s" % ("PASS" if passed else "FAIL", name, text))
    if not passed:
        failures += 1


def read_text(path):
    if not os.path.isfile(path):
        raise CheckError("no file %s" % path)
    with open(path) as handle:
        return handle.read()


def split_bit(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def same(a, b):
    return abs(a - b) <= TOLERANCE


# LEF
def parse_lef(path):
    text = read_text(path)
    match = re.search(r"^MACRO\s+%s\b(.*?)^END\s+%s\b" % (DESIGN, DESIGN), text, re.S | re.M)
    if not match:
        raise CheckError("%s has no MACRO %s" % (path, DESIGN))
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise CheckError("%s has no SIZE" % path)
    macro = {"size": (float(size.group(1)), float(size.group(2))), "pins": {}, "obs": {}}
    pin = None
    layer = None
    in_obs = False
    for line in body.splitlines():
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
            layer = None
        elif key == "OBS":
            in_obs = True
            pin = None
            layer = None
        elif key == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            numbers = [float(value) for value in words[1:5]]
            if in_obs:
                macro["obs"].setdefault(layer, []).append(tuple(numbers))
            elif pin is not None:
                pin["shapes"].append((layer,) + tuple(numbers))
            else:
                raise CheckError("RECT outside a pin or OBS: %s" % line.strip())
        elif key in ("POLYGON", "VIA"):
            raise CheckError("%s shapes are not read: %s" % (key, line.strip()))
    return macro


def signal_pins(macro):
    return {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}


def supply_pins(macro):
    return {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}


def ports_of_pins(pins):
    ports = {}
    for name, pin in pins.items():
        bus, index = split_bit(name)
        entry = ports.setdefault(bus, {"direction": pin["direction"], "bits": set()})
        if entry["direction"] != pin["direction"]:
            entry["direction"] = "mixed"
        entry["bits"].add(index)
    return {bus: (entry["direction"], width_of(entry["bits"])) for bus, entry in ports.items()}


def width_of(bits):
    if bits == {None}:
        return 1
    if None in bits or sorted(bits) != list(range(len(bits))):
        return "bits %s" % sorted(bit for bit in bits if bit is not None)
    return len(bits)


def tech_pitch(path, layer):
    text = read_text(path)
    match = re.search(r"^LAYER\s+%s\b(.*?)^END\s+%s\b" % (layer, layer), text, re.S | re.M)
    pitch = re.search(r"^\s*PITCH\s+([\d.]+)", match.group(1), re.M) if match else None
    if not pitch:
        raise CheckError("no PITCH of %s in %s" % (layer, path))
    return float(pitch.group(1))


# GDS
def layer_map(path):
    text = read_text(path)
    match = re.search(r"layer_map\(([^)]*'M1 : [^)]*)\)", text)
    if not match:
        raise CheckError("no layer map in %s" % path)
    layers = {}
    for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", match.group(1)):
        layers[name] = (int(number), int(datatype))
    return layers


def read_gds(path):
    import klayout.db as db
    if not os.path.isfile(path):
        raise CheckError("no file %s" % path)
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(DESIGN)
    if top is None:
        raise CheckError("%s has no cell %s" % (path, DESIGN))
    return db, layout, top


def gds_layer(layout, layers, name):
    if name not in layers:
        raise CheckError("no GDS layer for %s in the layer map" % name)
    number, datatype = layers[name]
    return layout.find_layer(number, datatype)


def gds_pins(layout, top, layers, metal_layers):
    pins = []
    labels = []
    scale = layout.dbu
    for metal in metal_layers:
        index = gds_layer(layout, layers, metal + ".PIN")
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    continue
                name = shape.property(1)
                box = shape.bbox()
                pins.append((name, metal, box.left * scale, box.bottom * scale, box.right * scale, box.top * scale))
        index = gds_layer(layout, layers, metal + ".LABEL")
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    labels.append((shape.text_string, metal, shape.text_pos.x * scale, shape.text_pos.y * scale))
    return pins, labels


# LIBERTY
def parse_liberty(path):
    root = {"type": "file", "args": "", "attributes": {}, "groups": []}
    stack = [root]
    for number, line in enumerate(read_text(path).splitlines(), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("/*") or stripped.startswith("*"):
            continue
        match = re.match(r"^(\w+)\s*\(([^)]*)\)\s*\{$", stripped)
        if match:
            group = {"type": match.group(1), "args": match.group(2).strip().strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            continue
        if stripped == "}":
            stack.pop()
            if not stack:
                raise CheckError("%s:%d: unbalanced brace" % (path, number))
            continue
        match = re.match(r"^(\w+)\s*:\s*(.*?)\s*;?$", stripped)
        if match:
            stack[-1]["attributes"][match.group(1)] = match.group(2).strip('"')
            continue
        match = re.match(r"^(\w+)\s*\((.*)\)\s*;$", stripped)
        if match:
            stack[-1]["attributes"].setdefault(match.group(1), []).append(match.group(2))
            continue
        raise CheckError("%s:%d: line not understood: %s" % (path, number, stripped))
    if len(stack) != 1:
        raise CheckError("%s: %d groups left open" % (path, len(stack) - 1))
    libraries = [group for group in root["groups"] if group["type"] == "library"]
    if len(libraries) != 1:
        raise CheckError("%s: expected one library group" % path)
    library = libraries[0]
    cells = [group for group in library["groups"] if group["type"] == "cell" and group["args"] == DESIGN]
    if len(cells) != 1:
        raise CheckError("%s: no cell %s" % (path, DESIGN))
    return library, cells[0]


def liberty_ports(library, cell):
    types = {group["args"]: group for group in library["groups"] if group["type"] == "type"}
    ports = {}
    pins = {}
    supplies = {}
    for group in cell["groups"]:
        if group["type"] == "pin":
            ports[group["args"]] = (group["attributes"].get("direction"), 1)
            pins[group["args"]] = group
        elif group["type"] == "bus":
            bus_type = types.get(group["attributes"].get("bus_type"))
            if bus_type is None:
                raise CheckError("bus %s has no type" % group["args"])
            width = int(bus_type["attributes"]["bit_width"])
            low = min(int(bus_type["attributes"]["bit_from"]), int(bus_type["attributes"]["bit_to"]))
            bits = set()
            for member in group["groups"]:
                if member["type"] == "pin":
                    bus, index = split_bit(member["args"])
                    if bus != group["args"] or member["attributes"].get("direction") != group["attributes"].get("direction"):
                        raise CheckError("bus %s holds pin %s of another name or direction" % (group["args"], member["args"]))
                    bits.add(index)
                    pins[member["args"]] = member
            if low != 0 or bits != set(range(width)):
                width = "bits %s of a %s-bit type" % (sorted(bits), width)
            ports[group["args"]] = (group["attributes"].get("direction"), width)
        elif group["type"] == "pg_pin":
            supplies[group["args"]] = group["attributes"].get("pg_type")
    return ports, pins, supplies


def scalar(group):
    values = group["attributes"].get("values")
    if not values:
        raise CheckError("no values in %s" % group["type"])
    numbers = [float(value) for value in re.findall(r"[-\d.]+", values[0])]
    return numbers


def constraint(pin, timing_type):
    values = []
    for timing in pin["groups"]:
        if timing["type"] == "timing" and timing["attributes"].get("timing_type") == timing_type:
            for table in timing["groups"]:
                if table["type"] in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    values += scalar(table)
    return max(values) if values else None


def rising_latency(pin):
    values = []
    for timing in pin["groups"]:
        if timing["type"] == "timing" and timing["attributes"].get("timing_type") == "max_clock_tree_path":
            values += [value for table in timing["groups"] if table["type"] == "cell_rise" for value in scalar(table)]
    return max(values) if values else None


def output_delay(pin, load):
    delays = []
    for timing in pin["groups"]:
        if timing["type"] != "timing" or timing["attributes"].get("timing_type") != "rising_edge":
            continue
        for table in timing["groups"]:
            if table["type"] not in ("cell_rise", "cell_fall"):
                continue
            loads = [float(value) for value in re.findall(r"[-\d.]+", table["attributes"]["index_1"][0])]
            values = scalar(table)
            index = max(1, min(len(loads) - 1, sum(1 for value in loads if value < load)))
            fraction = (load - loads[index - 1]) / (loads[index] - loads[index - 1])
            delays.append(values[index - 1] + fraction * (values[index] - values[index - 1]))
    return max(delays) if delays else None


def sdc_loads(path):
    loads = {}
    for line in sdc_lines(path):
        match = re.match(r"^set_load\s+(?:-pin_load\s+)?([\d.]+)\s+\[get_ports \{([^}]*)\}\]", line)
        if match:
            for port in match.group(2).split():
                loads[port] = float(match.group(1))
    return loads


def related_clock(pin):
    for timing in pin["groups"]:
        if timing["type"] == "timing" and "related_pin" in timing["attributes"]:
            return timing["attributes"]["related_pin"]
    return None


# NETLIST
def netlist_ports(path):
    text = read_text(path)
    match = re.search(r"\bmodule\s+%s\s*\((.*?)\);(.*?)\bendmodule\b" % DESIGN, text, re.S)
    if not match:
        raise CheckError("%s has no module %s" % (path, DESIGN))
    listed = [name.strip() for name in match.group(1).split(",")]
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", match.group(2), re.M):
        for name in names.split(","):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            if msb and min(int(msb), int(lsb)) != 0:
                width = "[%s:%s]" % (msb, lsb)
            ports[name.strip()] = (direction, width)
    if sorted(listed) != sorted(ports):
        raise CheckError("%s: the port list and the declarations differ" % path)
    return ports


# SDC
def sdc_lines(path):
    return read_text(path).replace("\\\n", " ").splitlines()


def sdc_clock_ports(path):
    ports = set()
    for line in sdc_lines(path):
        match = re.match(r"^create_clock\s.*\[get_ports \{([^}]*)\}\]", line)
        if match:
            ports.update(match.group(1).split())
    return ports


def sdc_static_ports(path):
    ports = set()
    for line in sdc_lines(path):
        match = re.match(r"^set_case_analysis\s+\S+\s+\[get_ports \{([^}]*)\}\]", line)
        if match:
            ports.update(match.group(1).split())
    return ports


def sdc_budgets(path):
    budgets = {}
    static = sdc_static_ports(path)
    for line in sdc_lines(path):
        match = re.match(r"^set_(input|output)_delay\s+([-\d.]+)\s+-clock \[get_clocks \{(\S+)\}\]\s+(-min|-max).*"
                         r"\[get_ports \{([^}]*)\}\]\s*$", line)
        if match:
            kind, value, clock, side, port = match.groups()
            if port in static:
                continue
            budgets.setdefault(port, {"kind": kind, "clock": clock})[side] = float(value)
    return budgets


# CHECK: PINS
def check_pins(arguments):
    macro = parse_lef(arguments.lef)
    width, height = macro["size"]
    result("outline", same(width, DIE_WIDTH) and same(height, DIE_HEIGHT),
           "LEF SIZE %.3f x %.3f um, frozen %.2f x %.2f" % (width, height, DIE_WIDTH, DIE_HEIGHT))

    signals = signal_pins(macro)
    pitches = {layer: tech_pitch(arguments.tech_lef, layer) for layer in {group[1] for group in PIN_GROUPS}}
    planned = set()
    for edge, layer, start, end, buses in PIN_GROUPS:
        names = []
        for bus in buses:
            bits = sorted((split_bit(name)[1] if split_bit(name)[1] is not None else -1, name)
                          for name in signals if split_bit(name)[0] == bus)
            if not bits:
                result("pins_" + bus, False, "no pin of %s in the LEF" % bus)
            names += [name for _, name in bits]
        planned.update(names)
        step = (end - start) / (len(names) - 1) if len(names) > 1 else 0.0
        wrong = []
        worst = 0.0
        for index, name in enumerate(names):
            shapes = signals[name]["shapes"]
            if len(shapes) != 1:
                wrong.append("%s has %d shapes" % (name, len(shapes)))
                continue
            shape_layer, x1, y1, x2, y2 = shapes[0]
            on_edge = {"north": same(y2, DIE_HEIGHT), "south": same(y1, 0.0), "west": same(x1, 0.0)}[edge]
            along = (x1 + x2) / 2 if edge in ("north", "south") else (y1 + y2) / 2
            offset = along - (start + index * step)
            worst = max(worst, abs(offset))
            if shape_layer != layer or not on_edge or abs(offset) > pitches[layer] + TOLERANCE:
                wrong.append("%s on %s at %.3f %.3f %.3f %.3f, planned on %s at %.3f of the %s edge"
                             % (name, shape_layer, x1, y1, x2, y2, layer, start + index * step, edge))
        result("pins_" + buses[0], not wrong,
               "%d pins on %s, %s edge, %.3f to %.3f um in bus and bit order, worst %.3f um from plan (track %.3f)%s"
               % (len(names), layer, edge, start, end, worst, pitches[layer],
                  "" if not wrong else ": " + "; ".join(wrong[:4]) + (" and %d more" % (len(wrong) - 4) if len(wrong) > 4 else "")))
    stray = sorted(set(signals) - planned)
    result("pins_unplanned", not stray, "%d LEF pins outside the pin plan %s" % (len(stray), stray[:6]))

    # SUPPLY STRAPS
    supplies = supply_pins(macro)
    faults = []
    if {name: pin["use"] for name, pin in supplies.items()} != SUPPLY_NETS:
        faults.append("supply pins %s, expected %s" % (sorted(supplies), SUPPLY_NETS))
    straps = []
    for name, pin in supplies.items():
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            straps.append((x1, name))
            if layer != SUPPLY_LAYER or not same(x2 - x1, SUPPLY_WIDTH):
                faults.append("%s strap on %s, %.3f wide at x %.3f" % (name, layer, x2 - x1, x1))
            if y1 > CORE_MARGIN + TOLERANCE or y2 < DIE_HEIGHT - CORE_MARGIN - TOLERANCE:
                faults.append("%s strap at x %.3f spans y %.3f to %.3f, short of the core" % (name, x1, y1, y2))
    straps.sort()
    for (x_left, net_left), (x_right, net_right) in zip(straps, straps[1:]):
        if net_left == net_right or not same(x_right - x_left, SUPPLY_PITCH / 2):
            faults.append("%s at x %.3f then %s at %.3f" % (net_left, x_left, net_right, x_right))
    if straps and (straps[0][0] > CORE_MARGIN + SUPPLY_PITCH or straps[-1][0] + SUPPLY_WIDTH < DIE_WIDTH - CORE_MARGIN - SUPPLY_PITCH):
        faults.append("the straps leave more than a pitch of the core uncovered")
    result("supply_pins", straps and not faults,
           "%d straps on %s, %.1f um wide, VDD and VSS alternating every %.1f um from x %.2f to %.2f%s"
           % (len(straps), SUPPLY_LAYER, SUPPLY_WIDTH, SUPPLY_PITCH / 2, straps[0][0] if straps else 0,
              straps[-1][0] if straps else 0, "" if not faults else ": " + "; ".join(faults[:4])))

    # GDS AGREEMENT
    layers = layer_map(arguments.layer_map)
    metals = sorted({name for name in layers if re.match(r"^M\d$", name)})
    db, layout, top = read_gds(arguments.gds)
    pins, labels = gds_pins(layout, top, layers, metals)

    # A pin shape carries the name of its net, which for some ports differs from the port's own,
    # so the label on the shape names it where there is one.
    named = []
    for name, layer, x1, y1, x2, y2 in pins:
        inside = {label[0] for label in labels if label[1] == layer
                  and x1 - TOLERANCE <= label[2] <= x2 + TOLERANCE and y1 - TOLERANCE <= label[3] <= y2 + TOLERANCE}
        named.append(((inside.pop() if len(inside) == 1 else name), layer, x1, y1, x2, y2))
    pins = named
    remaining = list(pins)
    unmatched = []
    for name, pin in macro["pins"].items():
        for shape in pin["shapes"]:
            found = None
            for candidate in remaining:
                if candidate[0] == name and candidate[1] == shape[0] and all(same(a, b) for a, b in zip(candidate[2:], shape[1:])):
                    found = candidate
                    break
            if found:
                remaining.remove(found)
            else:
                unmatched.append("%s %s %.3f %.3f %.3f %.3f" % ((name,) + shape))
    result("gds_pin_shapes", not unmatched and not remaining,
           "%d LEF pin shapes, %d GDS pin shapes; %d LEF shapes without an equal GDS shape %s, %d GDS shapes left %s"
           % (sum(len(pin["shapes"]) for pin in macro["pins"].values()), len(pins), len(unmatched), unmatched[:3],
              len(remaining), [entry[:2] for entry in remaining[:3]]))
    unlabelled = []
    for name, pin in macro["pins"].items():
        inside = [label for label in labels if label[0] == name and any(
            label[1] == layer and x1 - TOLERANCE <= label[2] <= x2 + TOLERANCE and y1 - TOLERANCE <= label[3] <= y2 + TOLERANCE
            for layer, x1, y1, x2, y2 in pin["shapes"])]
        if not inside:
            unlabelled.append(name)
    stray_labels = sorted({label[0] for label in labels} - set(macro["pins"]))
    result("gds_pin_labels", not unlabelled and not stray_labels,
           "%d labels; %d LEF pins without a label on their shape %s, %d labels of no LEF pin %s"
           % (len(labels), len(unlabelled), unlabelled[:4], len(stray_labels), stray_labels[:4]))


# CHECK: OBSTRUCTIONS
def check_obstructions(arguments):
    macro = parse_lef(arguments.lef)
    layers = layer_map(arguments.layer_map)
    db, layout, top = read_gds(arguments.gds)
    scale = layout.dbu

    def box(rectangle):
        x1, y1, x2, y2 = rectangle
        return db.Box(round(x1 / scale), round(y1 / scale), round(x2 / scale), round(y2 / scale))

    supply_layers = sorted({shape[0] for pin in supply_pins(macro).values() for shape in pin["shapes"]})
    if not supply_layers:
        raise CheckError("the LEF has no supply pins, so no supply layer is known")
    lowest_supply = min(int(layer[1:]) for layer in supply_layers)
    die = db.Region(box((0.0, 0.0, DIE_WIDTH, DIE_HEIGHT)))
    keepout = db.Region(box(KEEPOUT))
    used = []
    for level in range(1, 10):
        layer = "M%d" % level
        index = gds_layer(layout, layers, layer)
        if index is None or top.bbox_per_layer(index).empty():
            continue
        used.append(layer)
        covered = db.Region()
        for rectangle in macro["obs"].get(layer, []):
            covered.insert(box(rectangle))
        for pin in macro["pins"].values():
            for shape in pin["shapes"]:
                if shape[0] == layer:
                    covered.insert(box(shape[1:]))
        covered.merge()
        free = die - covered

        # What the block draws where the LEF leaves room
        drawn = db.Region()
        for polygon in free.each():
            drawn.insert(db.Region(top.begin_shapes_rec_touching(index, polygon.bbox())))
        exposed = (drawn & free).area() * scale * scale
        allowed = keepout if layer in KEEPOUT_LAYERS else db.Region()
        open_area = (free - allowed).area() * scale * scale
        blocked_keepout = (covered & keepout).area() * scale * scale if layer in KEEPOUT_LAYERS else 0.0
        faults = []
        if exposed > 0:
            faults.append("%.3f um2 of the block's %s outside the obstructions" % (exposed, layer))
        if level < lowest_supply and open_area > 0:
            faults.append("%.3f um2 open to the top's routing below the supply layer" % open_area)
        if blocked_keepout > 0:
            faults.append("%.3f um2 of the keep-out obstructed" % blocked_keepout)
        result("obs_" + layer, not faults,
               "%.1f um2 free of %.1f, where %s%s" % (
                   free.area() * scale * scale, die.area() * scale * scale,
                   "only the keep-out may be free" if layer in KEEPOUT_LAYERS else
                   "none may be free" if level < lowest_supply else "the block draws nothing free",
                   "" if not faults else ": " + "; ".join(faults)))
    result("obs_layers", len(used) > 0, "the GDS uses %s; supply pins on %s" % (" ".join(used), " ".join(supply_layers)))


# CHECK: PORTS
def check_ports(arguments):
    netlist = netlist_ports(arguments.netlist)
    macro = parse_lef(arguments.lef)
    lef = ports_of_pins(signal_pins(macro))
    views = {"netlist": netlist, "LEF": lef}
    liberty = {}
    for path in arguments.liberty:
        library, cell = parse_liberty(path)
        ports, pins, supplies = liberty_ports(library, cell)
        label = os.path.basename(path)
        views[label] = ports
        liberty[label] = (library, pins, supplies)

    names = sorted(set().union(*[set(ports) for ports in views.values()]))
    differ = []
    for name in names:
        entries = {label: ports.get(name) for label, ports in views.items()}
        if len(set(entries.values())) != 1:
            differ.append("%s: %s" % (name, ", ".join("%s %s" % (label, value) for label, value in entries.items())))
    bits = sum(width for width in [value[1] for value in netlist.values()] if isinstance(width, int))
    result("port_list", not differ, "%d ports (%d bits) in %s%s" % (
        len(names), bits, ", ".join(views), "" if not differ else "; differ: " + "; ".join(differ[:5])))

    lef_supplies = {name: pin["use"] for name, pin in supply_pins(macro).items()}
    expected = {name: {"POWER": "primary_power", "GROUND": "primary_ground"}.get(use) for name, use in lef_supplies.items()}
    for label, (library, pins, supplies) in liberty.items():
        faults = []
        if supplies != expected:
            faults.append("pg_pins %s, LEF supplies %s" % (supplies, lef_supplies))
        overlap = sorted(set(lef_supplies) & set(netlist))
        if overlap:
            faults.append("supplies %s are signal ports of the netlist" % overlap)
        result("supplies_" + label, bool(expected) and not faults,
               "%s as pg_pins%s" % (" ".join(sorted(supplies)), "" if not faults else ": " + "; ".join(faults)))

    clocks = sdc_clock_ports(arguments.sdc)
    for label, (library, pins, supplies) in liberty.items():
        marked = {name for name, pin in pins.items() if pin["attributes"].get("clock") == "true"}
        latency = {name: rising_latency(pins[name]) for name in marked}
        faults = []
        if marked != clocks:
            faults.append("clock pins %s, the SDC's clocks %s" % (sorted(marked), sorted(clocks)))
        faults += ["%s has no clock tree path" % name for name, value in latency.items() if value is None]
        result("clocks_" + label, bool(clocks) and not faults,
               "clock : true on %s%s" % (" ".join(sorted(marked)), "" if not faults else ": " + "; ".join(faults)))


# CHECK: TIMING
def check_timing(arguments):
    budgets = sdc_budgets(arguments.sdc)
    if not budgets:
        raise CheckError("%s sets no port budget" % arguments.sdc)
    for corner, liberty_path, flat_path, top_path in zip(arguments.corners, arguments.liberty, arguments.flat, arguments.top):
        library, cell = parse_liberty(liberty_path)
        ports, pins, supplies = liberty_ports(library, cell)
        clock_latency = {name: rising_latency(pin) for name, pin in pins.items()
                         if pin["attributes"].get("clock") == "true"}
        loads = sdc_loads(arguments.sdc)
        flat = read_slacks(flat_path, corner)
        top = read_slacks(top_path, corner)
        compared = 0
        worst = {}
        spreads = {}
        faults = []
        static = sdc_static_ports(arguments.sdc)
        skipped = sorted(name for name in flat if name not in budgets and name not in static and any(value is not None for value in flat[name]))
        for name, budget in sorted(budgets.items()):
            if name not in flat or name not in pins:
                faults.append("%s has a budget but no flat figure or model pin" % name)
                continue
            clock = related_clock(pins[name])
            latency = clock_latency.get(clock)
            for side, flat_slack, top_slack in zip(("setup", "hold"), flat[name], top.get(name, (None, None))):
                if flat_slack is None and top_slack is None:
                    continue
                if flat_slack is None or top_slack is None or latency is None:
                    faults.append("%s %s: flat %s, model %s" % (name, side, flat_slack, top_slack))
                    continue
                if budget["kind"] == "input":
                    check = constraint(pins[name], "setup_rising" if side == "setup" else "hold_rising")
                    if check is None:
                        faults.append("%s has no %s arc" % (name, side))
                        continue
                    reach = 2 * latency + check if side == "setup" else 2 * latency - check
                    high = DERATE * max(reach, 0.0) + SLEW_ALLOWANCE
                elif side == "setup":
                    high = SLEW_ALLOWANCE
                else:
                    delay = output_delay(pins[name], loads.get(name, 0.0) + float(pins[name]["attributes"].get("capacitance", 0)))
                    if delay is None:
                        faults.append("%s has no clock-to-output arc" % name)
                        continue
                    high = (1 - DERATE) * CAPACITANCE_RANGE * delay + SLEW_ALLOWANCE
                low = -SLEW_ALLOWANCE
                difference = top_slack - flat_slack
                compared += 1
                key = "%s %s" % (budget["kind"], side)
                margin = min(difference - low, high - difference)
                if key not in worst or margin < worst[key][0]:
                    worst[key] = (margin, name, difference, low, high)
                spread = spreads.setdefault(key, [difference, difference])
                spread[0] = min(spread[0], difference)
                spread[1] = max(spread[1], difference)
                if not low <= difference <= high:
                    faults.append("%s %s: model %.1f ps, flat %.1f ps, difference %.1f outside %.1f to %.1f"
                                  % (name, side, top_slack, flat_slack, difference, low, high))
        for key in sorted(worst):
            margin, name, difference, low, high = worst[key]
            print("     %-4s %-13s model - flat %6.1f to %6.1f ps; closest to its bound %-18s %6.1f ps, bound %.1f to %.1f"
                  % (corner, key, spreads[key][0], spreads[key][1], name, difference, low, high))
        result("timing_" + corner, compared > 0 and not faults,
               "%d slacks of budgeted ports compared; not compared: %s (no budget), %s (case analysis)%s"
               % (compared, " ".join(skipped), " ".join(sorted(sdc_static_ports(arguments.sdc))), "" if not faults else "; " + "; ".join(faults[:6])
                  + (" and %d more" % (len(faults) - 6) if len(faults) > 6 else "")))


def read_slacks(path, corner):
    slacks = {}
    header = None
    for line in read_text(path).splitlines():
        words = line.split()
        if words[:1] == ["corner"]:
            header = words[1]
        elif words[:1] == ["port"] and len(words) == 5:
            slacks[words[1]] = tuple(None if value == "-" else float(value) for value in words[3:5])
        elif words[:1] != ["reference"]:
            raise CheckError("%s: line not understood: %s" % (path, line))
    if header != corner or not slacks:
        raise CheckError("%s is not a port timing file of corner %s" % (path, corner))
    return slacks


# PIN TABLE
def pin_table(arguments):
    macro = parse_lef(arguments.lef)
    signals = signal_pins(macro)
    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 24 10 8 8 8 14 14 14")
    print()
    rows = [("port", "direction", "bits", "edge", "layer", "bit 0 at (um)", "last bit at (um)", "pitch (um)")]
    for edge, layer, start, end, buses in PIN_GROUPS:
        for bus in buses:
            bits = sorted((split_bit(name)[1] or 0, pin) for name, pin in signals.items() if split_bit(name)[0] == bus)
            if not bits:
                raise CheckError("no pin of %s in the LEF" % bus)
            centres = []
            for _, pin in bits:
                _, x1, y1, x2, y2 = pin["shapes"][0]
                centres.append((x1 + x2) / 2 if edge in ("north", "south") else (y1 + y2) / 2)
            pitch = "%.3f" % ((centres[-1] - centres[0]) / (len(centres) - 1)) if len(centres) > 1 else ""
            rows.append(("``%s``" % bus, bits[0][1]["direction"], str(len(bits)), edge, layer, "%.3f" % centres[0],
                         "%.3f" % centres[-1] if len(centres) > 1 else "", pitch))
    for row in rows:
        for index, value in enumerate(row):
            print(("   * -" if index == 0 else "     -") + (" " + value if value else ""))
    print()
    print("Along the edge: x on the north and south edges, y on the west edge.")


def main():
    parser = argparse.ArgumentParser(description="Integration checks of the hand-off views")
    commands = parser.add_subparsers(dest="check", required=True)
    pins = commands.add_parser("pins")
    pins.add_argument("--lef", required=True)
    pins.add_argument("--gds", required=True)
    pins.add_argument("--tech-lef", required=True)
    pins.add_argument("--layer-map", required=True)
    obstructions = commands.add_parser("obstructions")
    obstructions.add_argument("--lef", required=True)
    obstructions.add_argument("--gds", required=True)
    obstructions.add_argument("--layer-map", required=True)
    ports = commands.add_parser("ports")
    ports.add_argument("--netlist", required=True)
    ports.add_argument("--lef", required=True)
    ports.add_argument("--liberty", required=True, nargs="+")
    ports.add_argument("--sdc", required=True)
    timing = commands.add_parser("timing")
    timing.add_argument("--sdc", required=True)
    timing.add_argument("--corners", required=True, nargs="+")
    timing.add_argument("--liberty", required=True, nargs="+")
    timing.add_argument("--flat", required=True, nargs="+")
    timing.add_argument("--top", required=True, nargs="+")
    table = commands.add_parser("table")
    table.add_argument("--lef", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.check == "table":
            pin_table(arguments)
            return 0
        if arguments.check == "timing":
            counts = {len(arguments.corners), len(arguments.liberty), len(arguments.flat), len(arguments.top)}
            if len(counts) != 1:
                raise CheckError("give one Liberty, flat and top file for each corner")
        {"pins": check_pins, "obstructions": check_obstructions, "ports": check_ports, "timing": check_timing}[arguments.check](arguments)
    except CheckError as error:
        print("check_views %s: ERROR, %s" % (arguments.check, error))
        return 2
    if failures:
        print("check_views %s: FAIL, %d checks failed" % (arguments.check, failures))
        return 1
    print("check_views %s: PASS" % arguments.check)
    return 0


if __name__ == "__main__":
    sys.exit(main())
