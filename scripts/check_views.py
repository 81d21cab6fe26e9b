#!/usr/bin/env python3
# Hand-off view agreement

import argparse
import os
import re
import sys
from collections import defaultdict

CORNERS = ("slow", "fast", "typ")
MODES = ("func", "shift")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
HELPER_WORDS = ("-reference_pin", "at_mean_arrival", "mean_clock_arrival", "clock_arrival::", "sdc.tcl")
INPUT_COMMANDS = {"set_input_delay", "set_driving_cell", "set_input_transition", "create_clock", "set_case_analysis"}
OUTPUT_COMMANDS = {"set_output_delay", "set_load"}


class ViewError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise ViewError(f"missing view {path}")
    with open(path, errors="replace") as handle:
        return handle.read()


def base_and_index(name):
    match = BIT.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def buses_of(names):
    groups = defaultdict(set)
    for name in names:
        base, index = base_and_index(name)
        if index is not None:
            groups[base].add(index)
    return groups


# Read a LEF macro: outline, pins with direction, use, layers and rectangles, and obstruction layers
def read_lef(path, name):
    macro = None
    size = None
    pins = {}
    obstructions = set()
    pin = None
    section = None
    layer = None
    for number, raw in enumerate(read_text(path).splitlines(), 1):
        words = raw.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO":
            macro = words[1]
        elif macro != name:
            continue
        elif key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "layers": set(), "rects": []}
            pins[words[1]] = pin
            section = "pin"
        elif key == "OBS":
            section = "obs"
        elif key == "DIRECTION" and section == "pin":
            pin["direction"] = words[1].lower()
        elif key == "USE" and section == "pin":
            pin["use"] = words[1].upper()
        elif key == "LAYER":
            layer = words[1]
            if section == "pin":
                pin["layers"].add(layer)
            elif section == "obs":
                obstructions.add(layer)
        elif key == "RECT" and section == "pin":
            pin["rects"].append((layer, *map(float, words[1:5])))
        elif key == "END" and len(words) > 1 and words[1] == name:
            macro = None
        elif key == "END" and len(words) == 1 and section == "obs":
            section = None
    if size is None:
        raise ViewError(f"{path}: no MACRO {name} with a SIZE")
    for pin_name, pin in pins.items():
        if pin["direction"] is None or not pin["layers"]:
            raise ViewError(f"{path}: pin {pin_name} has no direction or no layer")
    return {"size": size, "pins": pins, "obstructions": obstructions}


# Read a Liberty cell: pins, buses with their types, and supply pins
def read_liberty(path, name):
    text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
    token = re.compile(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{|\}|(\w+)\s*:\s*"?([^;"{}]*?)"?\s*;')
    stack = []
    types = {}
    cell = {"pins": {}, "buses": {}, "pg": {}}
    found = False
    for match in token.finditer(text):
        if match.group(1):
            group = {"kind": match.group(1), "name": match.group(2), "attributes": {}}
            stack.append(group)
            continue
        if match.group(0) == "}":
            if not stack:
                raise ViewError(f"{path}: unbalanced braces")
            group = stack.pop()
            kinds = [entry["kind"] for entry in stack]
            attributes = group["attributes"]
            if group["kind"] == "type":
                try:
                    types[group["name"]] = tuple(int(attributes[key]) for key in ("bit_width", "bit_from", "bit_to"))
                except (KeyError, ValueError):
                    raise ViewError(f"{path}: type {group['name']} lacks bit_width, bit_from or bit_to")
            elif group["kind"] == "cell" and group["name"] == name:
                found = True
            elif kinds[-1:] == ["cell"] and stack[-1]["name"] == name:
                if group["kind"] == "pin":
                    cell["pins"][group["name"]] = attributes.get("direction")
                elif group["kind"] == "bus":
                    cell["buses"][group["name"]] = {"type": attributes.get("bus_type"),
                                                    "direction": attributes.get("direction"),
                                                    "members": group.get("members", {})}
                elif group["kind"] == "pg_pin":
                    cell["pg"][group["name"]] = attributes.get("pg_type")
            elif kinds[-2:] == ["cell", "bus"] and group["kind"] == "pin":
                members = stack[-1].setdefault("members", {})
                members[group["name"]] = attributes.get("direction", stack[-1]["attributes"].get("direction"))
            continue
        if stack:
            stack[-1]["attributes"][match.group(3)] = match.group(4).strip()
    if stack:
        raise ViewError(f"{path}: unbalanced braces")
    if not found:
        raise ViewError(f"{path}: no cell {name}")
    bits = {}
    for pin_name, direction in cell["pins"].items():
        bits[pin_name] = direction
    widths = {}
    strays = []
    for bus_name, bus in cell["buses"].items():
        if bus["type"] not in types:
            raise ViewError(f"{path}: bus {bus_name} has no type")
        width, high, low = types[bus["type"]]
        if width != abs(high - low) + 1:
            raise ViewError(f"{path}: type {bus['type']} is {width} bits wide from {high} to {low}")
        widths[bus_name] = (high, low)
        for index in range(min(high, low), max(high, low) + 1):
            member = f"{bus_name}[{index}]"
            bits[member] = bus["members"].get(member, bus["direction"])
        for member in sorted(set(bus["members"]) - set(bits)):
            strays.append(f"{member} lies outside {bus_name} [{high}:{low}]")
    for bit, direction in bits.items():
        if direction is None:
            raise ViewError(f"{path}: pin {bit} has no direction")
    return {"bits": bits, "widths": widths, "pg": cell["pg"], "strays": strays}


# Read a netlist's module header: each port bit with its direction, and each bus with its range
def read_verilog(path, name):
    text = read_text(path)
    start = re.search(r"^\s*module\s+" + re.escape(name) + r"\s*\(", text, re.M)
    if not start:
        raise ViewError(f"{path}: no module {name}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    header_end = body.find(");")
    order = [entry.strip() for entry in body[:header_end].split(",") if entry.strip()]
    bits = {}
    widths = {}
    declared = set()
    for match in re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body[header_end:], re.M):
        direction, high, low, names = match.groups()
        for port in (entry.strip() for entry in names.split(",")):
            declared.add(port)
            if high is None:
                bits[port] = direction
            else:
                high, low = int(high), int(low)
                widths[port] = (high, low)
                for index in range(min(high, low), max(high, low) + 1):
                    bits[f"{port}[{index}]"] = direction
    if set(order) != declared:
        raise ViewError(f"{path}: header and declarations of {name} differ: {sorted(set(order) ^ declared)[:4]}")
    return {"bits": bits, "widths": widths}


# Read the ports of a SPEF file through its name map
def read_spef(path, name):
    names = {}
    ports = {}
    design = None
    section = None
    directions = {"I": "input", "O": "output", "B": "inout"}
    if not os.path.isfile(path):
        raise ViewError(f"missing view {path}")
    with open(path, errors="replace") as handle:
        for raw in handle:
            line = raw.strip()
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line == "*NAME_MAP":
                section = "map"
            elif line == "*PORTS":
                section = "ports"
            elif line.startswith("*D_NET") or line.startswith("*R_NET"):
                break
            elif not line:
                if section == "ports":
                    break
            elif section == "map":
                key, value = line.split(None, 1)
                names[key] = value.replace("\\", "")
            elif section == "ports":
                words = line.split()
                if words[0].startswith("*") and words[0] not in names and not words[0][1:].isdigit():
                    break
                ports[names.get(words[0], words[0].replace("\\", ""))] = directions.get(words[1])
    if design != name:
        raise ViewError(f"{path}: design {design}, not {name}")
    if not ports:
        raise ViewError(f"{path}: no *PORTS section")
    return {"bits": ports}


# Read the ports that a constraints file names, with the commands that name them
def read_sdc(path, name):
    text = read_text(path).replace("\\\n", " ")
    uses = defaultdict(set)
    design = None
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        for word in HELPER_WORDS:
            if word in line:
                raise ViewError(f"{path}: still refers to the sign-off helper ({word})")
        command = line.split()[0]
        if command == "source":
            raise ViewError(f"{path}: sources another file")
        if command == "current_design":
            design = line.split()[1]
        for option, braced, bare in re.findall(r"(-\w+\s+)?\[get_ports\s+(?:\{([^}]*)\}|([^\]\s]+))\]", line):
            names = braced or bare
            role = command
            if command in ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"):
                role = {"-from": "path_from", "-to": "path_to"}.get(option.strip(), "path_through")
            for port in names.split():
                uses[port].add(role)
    if design != name:
        raise ViewError(f"{path}: current_design {design}, not {name}")
    return uses


# Read the GDS: top cell, outline, pin labels by layer, own metal layers, and the cells below
def read_gds(path, name, layer_map):
    import klayout.db as db
    if not os.path.isfile(path):
        raise ViewError(f"missing view {path}")
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [name]:
        raise ViewError(f"{path}: top cells {tops}, not {name} alone")
    top = layout.cell(name)
    labels = defaultdict(list)
    metals = set()
    outline = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if key == layer_map["outline"]:
            box = top.bbox_per_layer(index)
            if not box.empty():
                outline = (box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu)
        if key in layer_map["labels"]:
            for shape in top.shapes(index).each(db.Shapes.STexts):
                text = shape.text
                labels[text.string].append((layer_map["labels"][key], text.x * layout.dbu, text.y * layout.dbu))
        if key in layer_map["metals"] and not top.shapes(index).is_empty():
            metals.add(layer_map["metals"][key])
    return {"layout": layout, "labels": labels, "metals": metals, "outline": outline}


def read_layer_map(path):
    text = read_text(path)
    found = {"labels": {}, "metals": {}, "outline": None}
    for layer, kind, number, datatype in re.findall(r"'(\w+?)(\.LABEL|\.PIN|) : (\d+)/(\d+)'", text):
        key = (int(number), int(datatype))
        if kind == ".LABEL" and layer.startswith("M"):
            found["labels"][key] = layer
        elif not kind and re.fullmatch(r"M\d+", layer):
            found["metals"][key] = layer
        elif not kind and layer == "DIEAREA":
            found["outline"] = key
    if not found["labels"] or not found["metals"] or found["outline"] is None:
        raise ViewError(f"{path}: no label, metal or die area layers in its LEF/DEF map")
    return found


def shape_lists(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        if cell.shapes(index).size():
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = sorted(str(shape) for shape in cell.shapes(index).each())
    return shapes


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, check, problems, summary):
        if problems:
            self.failures += 1
            print(f"FAIL  {check}: {len(problems)} disagreement{'' if len(problems) == 1 else 's'}")
            for problem in problems[:12]:
                print(f"      {problem}")
            if len(problems) > 12:
                print(f"      and {len(problems) - 12} more")
        else:
            print(f"PASS  {check}: {summary}")


def compare_ports(reference, views, problems_ports, problems_directions):
    for label, bits in views.items():
        missing = sorted(set(reference) - set(bits))
        extra = sorted(set(bits) - set(reference))
        if missing:
            problems_ports.append(f"{label} lacks {len(missing)} LEF pins: {' '.join(missing[:6])}")
        if extra:
            problems_ports.append(f"{label} has {len(extra)} pins that the LEF lacks: {' '.join(extra[:6])}")
        for bit in sorted(set(reference) & set(bits)):
            if bits[bit] != reference[bit]:
                problems_directions.append(f"{bit}: LEF {reference[bit]}, {label} {bits[bit]}")


def main():
    parser = argparse.ArgumentParser(description="Check that the hand-off views of one level agree")
    parser.add_argument("level", help="design name, such as tea_lane")
    parser.add_argument("views", help="folder of the level's views")
    parser.add_argument("--layer-map", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms/asap7/KLayout/asap7.lyt"))
    parser.add_argument("--macro-gds", action="append", default=[], metavar="CELL=GDS",
                        help="a block whose own GDS must stand unchanged in this level's GDS")
    parser.add_argument("--no-layout", action="append", default=[], metavar="CELL",
                        help="a macro whose kit ships no layout, so its cell may be empty")
    arguments = parser.parse_args()
    level = arguments.level
    folder = arguments.views
    report = Report()
    print(f"Views of {level} in {folder}")

    # Read every view, failing on any that is missing or unreadable
    try:
        print(f"Reading {level}.lef")
        lef = read_lef(os.path.join(folder, f"{level}.lef"), level)
        libraries = {}
        for corner in CORNERS:
            print(f"Reading {level}_{corner}.lib")
            libraries[corner] = read_liberty(os.path.join(folder, f"{level}_{corner}.lib"), level)
        print(f"Reading {level}.v and {level}.pg.v")
        netlist = read_verilog(os.path.join(folder, f"{level}.v"), level)
        power_netlist = read_verilog(os.path.join(folder, f"{level}.pg.v"), level)
        print(f"Reading {level}.spef")
        spef = read_spef(os.path.join(folder, f"{level}.spef"), level)
        constraints = {}
        for mode in MODES:
            for corner in CORNERS:
                print(f"Reading {level}.{mode}.{corner}.sdc")
                constraints[(mode, corner)] = read_sdc(os.path.join(folder, f"{level}.{mode}.{corner}.sdc"), level)
        print(f"Reading {level}.gds")
        layer_map = read_layer_map(arguments.layer_map)
        gds = read_gds(os.path.join(folder, f"{level}.gds"), level, layer_map)
    except (ViewError, OSError, ValueError, IndexError) as error:
        print(f"FAIL  read: {error}")
        print(f"VIEWS FAIL {level}")
        return 1
    except ImportError as error:
        print(f"FAIL  read: the GDS reader is missing ({error})")
        print(f"VIEWS FAIL {level}")
        return 1

    signal = {pin: data["direction"] for pin, data in lef["pins"].items() if data["use"] not in ("POWER", "GROUND")}
    supplies = {pin: data["use"] for pin, data in lef["pins"].items() if data["use"] in ("POWER", "GROUND")}

    # Compare port lists and directions with the LEF
    problems_ports = []
    problems_directions = []
    views = {f"{level}_{corner}.lib": library["bits"] for corner, library in libraries.items()}
    views[f"{level}.v"] = netlist["bits"]
    views[f"{level}.pg.v"] = {bit: direction for bit, direction in power_netlist["bits"].items() if bit not in supplies}
    views[f"{level}.spef"] = spef["bits"]
    labels = {pin for pin in gds["labels"] if pin not in supplies}
    missing_labels = sorted(set(signal) - labels)
    extra_labels = sorted(labels - set(signal))
    if missing_labels:
        problems_ports.append(f"{level}.gds has no label for {len(missing_labels)} LEF pins: {' '.join(missing_labels[:6])}")
    if extra_labels:
        problems_ports.append(f"{level}.gds labels {len(extra_labels)} pins that the LEF lacks: {' '.join(extra_labels[:6])}")
    compare_ports(signal, views, problems_ports, problems_directions)
    for (mode, corner), uses in constraints.items():
        label = f"{level}.{mode}.{corner}.sdc"
        unknown = sorted(set(uses) - set(signal))
        if unknown:
            problems_ports.append(f"{label} names {len(unknown)} ports that the LEF lacks: {' '.join(unknown[:6])}")
        unconstrained = sorted(pin for pin, direction in signal.items() if not uses.get(pin, set()) & (
            {"set_input_delay", "create_clock", "set_case_analysis"} if direction == "input" else {"set_output_delay"}))
        if unconstrained:
            problems_ports.append(f"{label} gives {len(unconstrained)} ports no delay, clock or case: {' '.join(unconstrained[:6])}")
        for pin in sorted(set(uses) & set(signal)):
            roles = uses[pin]
            if signal[pin] == "input" and roles & (OUTPUT_COMMANDS | {"path_to"}):
                problems_directions.append(f"{pin}: LEF input, {label} uses it as an output ({' '.join(sorted(roles))})")
            if signal[pin] == "output" and roles & (INPUT_COMMANDS | {"path_from"}):
                problems_directions.append(f"{pin}: LEF output, {label} uses it as an input ({' '.join(sorted(roles))})")
    view_count = len(views) + len(constraints) + 1
    report.result("ports", problems_ports, f"{len(signal)} signal pins alike in the LEF and {view_count} other views")
    report.result("directions", problems_directions, f"{len(signal)} pins alike")

    # Compare bus widths and ranges of the netlists and Liberty, and the LEF's bits against them
    problems = []
    reference = netlist["widths"]
    for label, widths in [(f"{level}_{corner}.lib", library["widths"]) for corner, library in libraries.items()] + \
            [(f"{level}.pg.v", power_netlist["widths"])]:
        for bus in sorted(set(reference) | set(widths)):
            if reference.get(bus) != widths.get(bus):
                problems.append(f"{bus}: {level}.v {reference.get(bus)}, {label} {widths.get(bus)}")
    for corner, library in libraries.items():
        problems += [f"{level}_{corner}.lib: {stray}" for stray in library["strays"]]
    for bus, indices in sorted(buses_of(signal).items()):
        if bus not in reference:
            problems.append(f"{bus}: LEF bits {min(indices)} to {max(indices)}, a scalar or missing in {level}.v")
            continue
        high, low = reference[bus]
        if indices != set(range(min(high, low), max(high, low) + 1)):
            problems.append(f"{bus}: LEF holds {len(indices)} bits, {level}.v [{high}:{low}]")
    report.result("widths", problems, f"{len(reference)} buses alike")

    # Compare pin layers and places: each LEF pin carries a GDS label on its layer, inside its shape
    problems = []
    layers = defaultdict(int)
    for pin in sorted(signal):
        data = lef["pins"][pin]
        for layer in data["layers"]:
            layers[layer] += 1
        for layer, x, y in gds["labels"].get(pin, []):
            if layer not in data["layers"]:
                problems.append(f"{pin}: LEF {'/'.join(sorted(data['layers']))}, GDS label on {layer}")
            elif not any(shape[0] == layer and shape[1] - 1e-3 <= x <= shape[3] + 1e-3 and shape[2] - 1e-3 <= y <= shape[4] + 1e-3
                         for shape in data["rects"]):
                problems.append(f"{pin}: GDS label at ({x:.3f}, {y:.3f}) lies outside the LEF pin on {layer}")
    summary = ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items()))
    report.result("pin_layers", problems, f"labels match the LEF pins ({summary})")

    # Check the outline: LEF size against the GDS die area, signal pins on an edge, every metal layer blocked
    problems = []
    width, height = lef["size"]
    if gds["outline"] is None:
        problems.append(f"{level}.gds has no die area shape")
    elif any(abs(found - expected) > 1e-3 for found, expected in zip(gds["outline"], (0.0, 0.0, width, height))):
        problems.append(f"LEF size {width} by {height}, GDS die area {gds['outline']}")
    for pin in sorted(signal):
        shapes = lef["pins"][pin]["rects"]
        if not any(shape[1] <= 1e-3 or shape[2] <= 1e-3 or shape[3] >= width - 1e-3 or shape[4] >= height - 1e-3
                   for shape in shapes):
            problems.append(f"{pin}: no LEF shape on the outline's edge")
        if any(shape[1] < -1e-3 or shape[2] < -1e-3 or shape[3] > width + 1e-3 or shape[4] > height + 1e-3
               for shape in shapes):
            problems.append(f"{pin}: LEF shape outside the outline")
    unblocked = sorted(gds["metals"] - lef["obstructions"])
    if unblocked:
        problems.append(f"layers with wires in the GDS but no LEF obstruction: {' '.join(unblocked)}")
    report.result("outline", problems, f"{width} by {height} um, obstructions on {' '.join(sorted(gds['metals']))}")

    # Name supply shapes that reach past the outline, which a neighbouring block may meet
    overhang = [max(-shape[1], -shape[2], shape[3] - width, shape[4] - height)
                for pin in supplies for shape in lef["pins"][pin]["rects"]]
    overhang = [reach for reach in overhang if reach > 1e-3]
    if overhang:
        print(f"NOTE  outline: {len(overhang)} supply shapes of the LEF reach up to {max(overhang) * 1000:.0f} nm past the outline")

    # Compare supply pins: LEF, Liberty and the power-aware netlist
    problems = []
    if not supplies:
        problems.append("the LEF has no power or ground pin")
    kinds = {"POWER": "primary_power", "GROUND": "primary_ground"}
    for corner, library in libraries.items():
        expected = {pin: kinds[use] for pin, use in supplies.items()}
        if library["pg"] != expected:
            problems.append(f"{level}_{corner}.lib supply pins {library['pg']}, LEF {expected}")
    extra = {bit: direction for bit, direction in power_netlist["bits"].items() if bit not in netlist["bits"]}
    if extra != {pin: "inout" for pin in supplies}:
        problems.append(f"{level}.pg.v adds ports {extra}, LEF supplies {sorted(supplies)}")
    report.result("supplies", problems, f"{' '.join(sorted(supplies))} in the LEF, Liberty and {level}.pg.v")

    # Check that each block's own GDS stands unchanged in this one, and name macros left empty
    if arguments.macro_gds or arguments.no_layout:
        import klayout.db as db
        problems = []
        notes = []
        layout = gds["layout"]
        for entry in arguments.macro_gds:
            cell_name, path = entry.split("=", 1)
            if layout.cell(cell_name) is None:
                problems.append(f"{level}.gds holds no cell {cell_name}")
                continue
            if not os.path.isfile(path):
                problems.append(f"missing view {path}")
                continue
            own = db.Layout()
            own.read(path)
            differing = []
            repeated = []
            for cell in own.each_cell():
                mine = shape_lists(own, cell)
                theirs = shape_lists(layout, layout.cell(cell.name)) if layout.cell(cell.name) else None
                if theirs is None or {key: set(value) for key, value in mine.items()} != \
                        {key: set(value) for key, value in theirs.items()}:
                    differing.append(cell.name)
                elif mine != theirs:
                    repeated.append(cell.name)
            if differing:
                problems.append(f"{len(differing)} cells of {os.path.basename(path)} differ in {level}.gds: {' '.join(differing[:4])}")
            notes.append(f"{cell_name} and its {own.cells() - 1} cells as in {os.path.basename(path)}")
            if repeated:
                notes.append(f"{len(repeated)} cells shared with {level}'s own library hold each shape twice ({' '.join(repeated[:3])})")
        for cell_name in arguments.no_layout:
            cell = layout.cell(cell_name)
            if cell is None:
                problems.append(f"{level}.gds holds no cell {cell_name}")
                continue
            if cell.parent_cells() == 0:
                problems.append(f"{cell_name} is placed nowhere in {level}.gds")
            empty = all(cell.bbox_per_layer(index).empty() for index in layout.layer_indexes()) and cell.child_cells() == 0
            notes.append(f"{cell_name} {'empty, as the kit ships no layout for it' if empty else 'with shapes'}")
        report.result("gds_merge", problems, "; ".join(notes))

    print(f"VIEWS {'FAIL' if report.failures else 'PASS'} {level}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
