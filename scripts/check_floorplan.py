#!/usr/bin/env python3
"""Hold placed DEFs of the partition and the top to the floorplan and scan targets."""

import argparse
import math
import pathlib
import re
import sys

UTILIZATION_LIMIT = 62.0
MAX_CHAIN_FLOPS = 400
ROW_GRID = 8.64
COLUMN_GRID = 0.432
RESERVED_PERIOD = 0.192
MAX_CHANNEL = 10.0
MIN_PIN_CHANNEL = 4.32
MIN_KEEP_OUT = 1.0
MEMBER_CHAINS = 16
TOP_CHAINS = 40
SPINE_PREFIXES = ("wr_", "respray_", "status_", "ring_", "scan_")
SPINE_NAMES = {"clk", "rst_n", "test_mode"}
SOUTH_PREFIXES = ("in0_", "in1_", "ring_", "scan_")
SOUTH_NAMES = {"clk", "rst_n", "test_mode"}
LAYER_LIMIT = {"member": "M6", "top": "M7"}
ZERO_OFFSET_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")


class Unreadable(Exception):
    pass


# lef

class Pin:
    def __init__(self):
        self.direction = ""
        self.use = "SIGNAL"
        self.rects = []


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}


class Library:
    def __init__(self):
        self.masters = {}
        self.layers = {}
        self.layer_order = []
        self.vias = {}


def read_lef(path, library):
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    master = pin = layer = skipping = via = None
    geometry_layer = None
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        try:
            if skipping is not None:
                if words[0] == "END" and len(words) > 1 and words[1] == skipping:
                    skipping = None
                continue
            if via is not None:
                if words[0] == "END" and len(words) > 1 and words[1] == via:
                    via = None
                elif words[0] == "LAYER":
                    geometry_layer = words[1]
                elif words[0] == "RECT":
                    library.vias[via].append((geometry_layer, *(float(word) for word in words[1:5])))
                continue
            if master is None and layer is None:
                if words[0] == "VIA" and len(words) > 1:
                    via = words[1]
                    library.vias[via] = []
                elif words[0] in ("VIARULE", "SITE", "NONDEFAULTRULE") and len(words) > 1:
                    skipping = words[1]
                elif words[0] in ("SPACING", "PROPERTYDEFINITIONS", "UNITS"):
                    skipping = words[0]
                elif words[0] == "MACRO":
                    master = Master(words[1])
                    library.masters[words[1]] = master
                elif words[0] == "LAYER" and len(words) >= 2:
                    layer = {"name": words[1], "type": "", "pitch": 0.0, "width": 0.0, "spacing": 0.0}
                continue
            if layer is not None:
                if words[0] == "END" and len(words) > 1 and words[1] == layer["name"]:
                    library.layers[layer["name"]] = layer
                    library.layer_order.append(layer["name"])
                    layer = None
                elif words[0] == "TYPE":
                    layer["type"] = words[1]
                elif words[0] == "PITCH":
                    layer["pitch"] = float(words[1])
                elif words[0] == "WIDTH" and len(words) == 3 and not layer["width"]:
                    layer["width"] = float(words[1])
                elif words[0] == "SPACING" and len(words) == 3 and not layer["spacing"]:
                    layer["spacing"] = float(words[1])
                continue
            if pin is not None:
                if words[0] == "END" and len(words) > 1 and words[1] == pin_name:
                    pin = None
                elif words[0] == "DIRECTION":
                    pin.direction = words[1]
                elif words[0] == "USE":
                    pin.use = words[1]
                elif words[0] == "LAYER":
                    geometry_layer = words[1]
                elif words[0] == "RECT":
                    values = [float(word) for word in words[1:5]]
                    pin.rects.append((geometry_layer, *values))
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == master.name:
                master = None
            elif words[0] == "CLASS":
                master.kind = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                master.width = float(words[1])
                master.height = float(words[3])
            elif words[0] == "PIN":
                pin_name = words[1]
                pin = Pin()
                master.pins[pin_name] = pin
        except (IndexError, ValueError):
            raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")


# def

class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = ""
        self.x = self.y = 0.0
        self.orient = "N"
        self.halo = None


class Design:
    def __init__(self, path):
        self.path = path
        self.units = 0
        self.die = None
        self.rows = []
        self.tracks = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.vias = {}
        self.special_shapes = []
        self.nets = {}
        self.wire_layers = set()


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else None


def read_def(path, library):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    design = Design(path)
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not match:
        raise Unreadable(f"{path}: no UNITS")
    design.units = int(match.group(1))
    scale = 1.0 / design.units

    match = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not match:
        raise Unreadable(f"{path}: no rectangular DIEAREA")
    design.die = tuple(int(value) * scale for value in match.groups())

    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, orient, count, _, step, _ = match.groups()
        design.rows.append((int(x) * scale, int(y) * scale, int(count) * int(step) * scale))
    for match in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+([^;]+);", text, re.M):
        axis, first, count, step, layers = match.groups()
        for layer in layers.split():
            design.tracks.append((layer, axis, int(first) * scale, int(count), int(step) * scale))

    body = section(text, "COMPONENTS")
    if body is None:
        raise Unreadable(f"{path}: no COMPONENTS")
    for entry in body.split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            raise Unreadable(f"{path}: cannot read component '{entry[:80]}'")
        component = Component(match.group(1), match.group(2))
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if placed:
            component.status = placed.group(1)
            component.x = int(placed.group(2)) * scale
            component.y = int(placed.group(3)) * scale
            component.orient = placed.group(4)
        elif "UNPLACED" in entry:
            component.status = "UNPLACED"
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", entry)
        if halo:
            component.halo = tuple(int(value) * scale for value in halo.groups())
        design.components[component.name] = component

    body = section(text, "PINS")
    if body is None:
        raise Unreadable(f"{path}: no PINS")
    for entry in body.split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"-\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        placed = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        if not match:
            raise Unreadable(f"{path}: cannot read pin '{entry[:80]}'")
        design.pins[match.group(1)] = {
            "layer": layer.group(1) if layer else None,
            "x": int(placed.group(1)) * scale if placed else None,
            "y": int(placed.group(2)) * scale if placed else None,
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
        }

    body = section(text, "BLOCKAGES")
    for entry in (body or "").split(";"):
        entry = entry.strip()
        if not entry:
            continue
        kind = re.match(r"-\s+(LAYER\s+\S+|PLACEMENT)", entry)
        if not kind:
            raise Unreadable(f"{path}: cannot read blockage '{entry[:80]}'")
        for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            box = tuple(int(value) * scale for value in rect.groups())
            design.blockages.append((kind.group(1).replace("LAYER", "").strip(), box))

    body = section(text, "VIAS")
    for entry in (body or "").split(";"):
        entry = entry.strip()
        if not entry:
            continue
        name = re.match(r"-\s+(\S+)", entry).group(1)
        shapes = []
        for rect in re.finditer(r"RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            shapes.append((rect.group(1), *(int(value) * scale for value in rect.groups()[1:])))
        rule = re.search(r"CUTSIZE\s+(\d+)\s+(\d+).*LAYERS\s+(\S+)\s+\S+\s+(\S+).*CUTSPACING\s+(\d+)\s+(\d+).*ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", entry)
        if rule:
            cut_x, cut_y, bottom, top, space_x, space_y, bottom_x, bottom_y, top_x, top_y = rule.groups()
            rows, columns = 1, 1
            rowcol = re.search(r"ROWCOL\s+(\d+)\s+(\d+)", entry)
            if rowcol:
                rows, columns = int(rowcol.group(1)), int(rowcol.group(2))
            array_x = (columns * int(cut_x) + (columns - 1) * int(space_x)) * scale
            array_y = (rows * int(cut_y) + (rows - 1) * int(space_y)) * scale
            for layer, enclosure_x, enclosure_y in ((bottom, bottom_x, bottom_y), (top, top_x, top_y)):
                half_x = array_x / 2 + int(enclosure_x) * scale
                half_y = array_y / 2 + int(enclosure_y) * scale
                shapes.append((layer, -half_x, -half_y, half_x, half_y))
        elif not shapes:
            raise Unreadable(f"{path}: cannot read via '{entry[:80]}'")
        design.vias[name] = shapes

    body = section(text, "SPECIALNETS")
    for entry in (body or "").split(";"):
        for segment in re.split(r"\+\s+ROUTED|\bNEW\b|\+\s+FIXED|\+\s+COVER", entry):
            wire = re.match(r"\s*(\S+)\s+(\d+)\s*(?:\+\s+SHAPE\s+\S+\s*)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(?:\(\s*(\S+)\s+(\S+)\s*\)|(\S+))?", segment)
            if not wire:
                continue
            layer, width, x, y, x2, y2, via = wire.groups()
            width = int(width) * scale
            x, y = int(x) * scale, int(y) * scale
            if x2 is not None:
                x2 = x if x2 == "*" else int(x2) * scale
                y2 = y if y2 == "*" else int(y2) * scale
                half = width / 2
                if y2 == y:
                    box = (min(x, x2), y - half, max(x, x2), y + half)
                else:
                    box = (x - half, min(y, y2), x + half, max(y, y2))
                design.special_shapes.append((layer, box))
            elif via:
                shapes = design.vias.get(via, library.vias.get(via))
                if shapes is None:
                    raise Unreadable(f"{path}: supply via {via} is defined nowhere")
                for shape_layer, left, bottom, right, top in shapes:
                    design.special_shapes.append((shape_layer, (x + left, y + bottom, x + right, y + top)))

    body = section(text, "NETS")
    if body is None:
        raise Unreadable(f"{path}: no NETS")
    for entry in body.split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"-\s+(\S+)", entry)
        if not match:
            raise Unreadable(f"{path}: cannot read net '{entry[:80]}'")
        head = entry.split("+", 1)
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])
        design.nets[match.group(1)] = connections
        if len(head) > 1:
            for wire in re.finditer(r"(?:ROUTED|NEW)\s+(M\d+)", head[1]):
                design.wire_layers.add(wire.group(1))
    return design


# geometry

ORIENT_MIRRORS_X = {"N": False, "FN": True, "S": True, "FS": False}


def placed_box(component, master):
    if component.orient in ("N", "S", "FN", "FS"):
        width, height = master.width, master.height
    else:
        width, height = master.height, master.width
    return (component.x, component.y, component.x + width, component.y + height)


def is_multiple(value, grid):
    ratio = value / grid
    return abs(ratio - round(ratio)) < 1e-6


def overlaps(one, other):
    return one[0] < other[2] - 1e-9 and other[0] < one[2] - 1e-9 and one[1] < other[3] - 1e-9 and other[1] < one[3] - 1e-9


def pin_edge(master, names):
    """Side of the master (as drawn) that holds most of the named signal pins."""
    counts = {"west": 0, "east": 0, "south": 0, "north": 0}
    for name in names:
        pin = master.pins[name]
        if not pin.rects:
            continue
        _, left, bottom, right, top = pin.rects[0]
        distances = {"west": left, "east": master.width - right, "south": bottom, "north": master.height - top}
        counts[min(distances, key=distances.get)] += 1
    return max(counts, key=counts.get)


def turned_side(side, orient):
    if orient not in ORIENT_MIRRORS_X:
        raise Unreadable(f"orientation {orient} is not handled")
    flip_x = ORIENT_MIRRORS_X[orient]
    flip_y = orient in ("S", "FS")
    if side in ("west", "east") and flip_x:
        return "east" if side == "west" else "west"
    if side in ("south", "north") and flip_y:
        return "north" if side == "south" else "south"
    return side


# checks

class Report:
    def __init__(self):
        self.failed = False

    def __call__(self, name, passed, detail):
        self.failed |= not passed
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def macros_of(design, library, kinds=("BLOCK",)):
    found = []
    for component in design.components.values():
        master = library.masters.get(component.master)
        if master is None:
            raise Unreadable(f"{design.path}: no LEF for {component.master}")
        if master.kind.split()[0] in kinds:
            found.append((component, master))
    return found


def check_utilization(report, level, design, library):
    if not design.rows:
        report(f"{level} utilization", False, "no rows")
        return
    core_left = min(row[0] for row in design.rows)
    core_bottom = min(row[1] for row in design.rows)
    core_right = max(row[0] + row[2] for row in design.rows)
    core_top = max(row[1] for row in design.rows) + library.row_height
    for component, master in macros_of(design, library):
        box = placed_box(component, master)
        core_left, core_bottom = min(core_left, box[0]), min(core_bottom, box[1])
        core_right, core_top = max(core_right, box[2]), max(core_top, box[3])
    area = 0.0
    for component in design.components.values():
        master = library.masters[component.master]
        if master.kind.startswith("CORE SPACER"):
            continue
        area += master.width * master.height
    core = (core_right - core_left) * (core_top - core_bottom)
    share = 100.0 * area / core
    report(f"{level} utilization", share <= UTILIZATION_LIMIT,
           f"{share:.1f}% of {core:.0f} um2 against {UTILIZATION_LIMIT:.0f}% (placed; the routed figure binds)")


def check_halos(report, level, design, library):
    """Each macro keeps rows and cells at least MIN_KEEP_OUT away, by its halo or by cut rows."""
    macros = macros_of(design, library)
    if not macros:
        report(f"{level} macro keep-outs", False, "no macros found")
        return
    height = library.row_height
    rows = [(x, y, x + length, y + height) for x, y, length in design.rows]
    left, bottom, right, top = design.die
    short = []
    keep_outs = []
    least = None
    for component, master in macros:
        box = placed_box(component, master)
        halo = component.halo or (0.0, 0.0, 0.0, 0.0)
        keep_out = tuple(max(value, MIN_KEEP_OUT) for value in halo)
        zone = (box[0] - keep_out[0], box[1] - keep_out[1], box[2] + keep_out[2], box[3] + keep_out[3])
        keep_outs.append(zone)
        if any(overlaps(row, zone) for row in rows):
            short.append(component.name)
        distance = min((max(row[0] - box[2], box[0] - row[2], row[1] - box[3], box[1] - row[3])
                        for row in rows), default=0.0)
        least = distance if least is None else min(least, distance)
    intruders = 0
    for component in design.components.values():
        master = library.masters[component.master]
        if not master.kind.startswith("CORE") or component.status == "UNPLACED":
            continue
        box = placed_box(component, master)
        if any(overlaps(box, zone) for zone in keep_outs):
            intruders += 1
    halos = sum(1 for component, _ in macros if component.halo)
    report(f"{level} macro keep-outs", not short and not intruders,
           f"{len(macros)} macros ({halos} with a halo), rows at least {least:.2f} um away against {MIN_KEEP_OUT} um, "
           f"{len(short)} with rows inside the keep-out, {intruders} cells inside" +
           (f"; {short[:3]}" if short else ""))


def check_grid(report, level, design, library):
    left, bottom, right, top = design.die
    width, height = right - left, top - bottom
    problems = []
    if not (is_multiple(width, COLUMN_GRID) and is_multiple(height, ROW_GRID)):
        problems.append(f"die {width:.3f} x {height:.3f}")
    core_left = min(row[0] for row in design.rows)
    core_bottom = min(row[1] for row in design.rows)
    if not (is_multiple(core_left - left, COLUMN_GRID) and is_multiple(core_bottom - bottom, ROW_GRID)):
        problems.append(f"core origin {core_left:.3f},{core_bottom:.3f}")
    report(f"{level} die and core grid", not problems,
           f"die {width:.3f} x {height:.3f} um on {COLUMN_GRID} x {ROW_GRID} um" + (", off grid: " + "; ".join(problems) if problems else ""))

    offsets = []
    seen = set()
    for layer, axis, first, count, step in design.tracks:
        if layer not in ZERO_OFFSET_LAYERS:
            continue
        seen.add(layer)
        if layer == "M2" and axis == "Y":
            continue
        origin = left if axis == "X" else bottom
        if not is_multiple(first - origin, library.layers[layer]["pitch"]):
            offsets.append(f"{layer} {axis} {first - origin:.3f}")
    expected = [layer for layer in ZERO_OFFSET_LAYERS if layer in library.layers and
                (level == "top" or layer != "M7")]
    absent = [layer for layer in expected if layer not in seen]
    report(f"{level} track offsets", not offsets and not absent,
           f"{', '.join(sorted(seen))} start on the die corner (M2 rows aside)" if not offsets and not absent else
           "offsets " + ", ".join(offsets) + (" missing " + ", ".join(absent) if absent else ""))


def reserved_tracks(design, library):
    left, bottom, right, top = design.die
    pitch = library.layers["M6"]["pitch"]
    centres = []
    for layer, box in design.blockages:
        if layer != "M6":
            continue
        if box[3] - box[1] <= pitch and box[2] - box[0] >= 0.95 * (right - left):
            centre = (box[1] + box[3]) / 2
            if box[1] <= bottom + 1e-9:
                centre = bottom
            if box[3] >= top - 1e-9:
                centre = top
            centres.append(round(centre - bottom, 6))
    source = "blockages"
    if not centres:
        positions = set()
        for layer, axis, first, count, step in design.tracks:
            if layer == "M6" and axis == "Y":
                positions.update(round(first + index * step - bottom, 4) for index in range(count))
        if positions:
            grid = {round(index * pitch, 4) for index in range(int(round((top - bottom) / pitch)) + 1)}
            centres = sorted(grid - positions)
            source = "tracks left out"
    return sorted(set(centres)), source


def check_reserved(report, level, design, library):
    left, bottom, right, top = design.die
    centres, source = reserved_tracks(design, library)
    if not centres:
        report(f"{level} reserved M6 tracks", False, "no reserved M6 tracks found")
        return None
    pitch = library.layers["M6"]["pitch"]
    gaps = {round(later - earlier, 4) for earlier, later in zip(centres, centres[1:])}
    spread = gaps == {round(RESERVED_PERIOD, 4)} and math.isclose(3 * pitch, RESERVED_PERIOD)
    covered = centres[0] <= RESERVED_PERIOD + 1e-6 and centres[-1] >= (top - bottom) - RESERVED_PERIOD - 1e-6
    phase = round(centres[0] % RESERVED_PERIOD, 4)
    report(f"{level} reserved M6 tracks", spread and covered,
           f"{len(centres)} tracks from {source}, every {sorted(gaps)} um (one in three of {pitch} um), "
           f"phase {phase} um, {'over the whole die' if covered else 'not over the whole die'}")

    spacing = library.layers["M6"]["spacing"]
    half = library.layers["M6"]["width"] / 2
    clashes = 0
    for layer, box in design.special_shapes:
        if layer != "M6":
            continue
        first = math.ceil((box[1] - bottom - half - spacing - phase) / RESERVED_PERIOD - 1e-9)
        last = math.floor((box[3] - bottom + half + spacing - phase) / RESERVED_PERIOD + 1e-9)
        for index in range(first, last + 1):
            centre = bottom + phase + index * RESERVED_PERIOD
            if box[1] < centre + half + spacing - 1e-6 and box[3] > centre - half - spacing + 1e-6:
                clashes += 1
                break
    report(f"{level} supply clear of reserved tracks", clashes == 0,
           f"{clashes} own supply shapes on M6 within {spacing} um of a reserved track")
    return phase


def check_layers(report, level, design, flow):
    limit = LAYER_LIMIT[level]
    settings = []
    for script in sorted(pathlib.Path(flow).glob("*.tcl")):
        for match in re.finditer(r"set_routing_layers\b[^\n]*-signal\s+(\S+)-(\S+)", script.read_text()):
            settings.append((script.name, match.group(1), match.group(2)))
    if not settings:
        report(f"{level} routing layers", False, f"no set_routing_layers -signal in {flow}")
        return
    wrong = [f"{name}: {low}-{high}" for name, low, high in settings if high != limit]
    high_pins = sorted({pin["layer"] for pin in design.pins.values()
                        if pin["use"] not in ("POWER", "GROUND") and pin["layer"] and int(pin["layer"][1:]) > int(limit[1:])})
    high_wires = sorted(layer for layer in design.wire_layers if int(layer[1:]) > int(limit[1:]))
    report(f"{level} routing layers", not wrong and not high_pins and not high_wires,
           f"flow sets {', '.join(f'{low}-{high}' for _, low, high in settings)} against M1-{limit}; "
           f"pins or wires above it: {', '.join(high_pins + high_wires) or 'none'}")


def port_side(design, pin):
    left, bottom, right, top = design.die
    distances = {"west": pin["x"] - left, "east": right - pin["x"], "south": pin["y"] - bottom, "north": top - pin["y"]}
    return min(distances, key=distances.get)


def bus_name(name):
    match = re.match(r"^(.*?)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def check_member_pins(report, design):
    wrong = []
    unplaced = []
    counts = {"spine": 0, "mac": 0}
    for name, pin in design.pins.items():
        base, _ = bus_name(name)
        if pin["x"] is None:
            unplaced.append(name)
            continue
        if base in ("VDD", "VSS"):
            continue
        if base.startswith("mac_"):
            group, wanted = "mac", "east"
        elif base.startswith(SPINE_PREFIXES) or base in SPINE_NAMES or base == "ring_rst_n":
            group, wanted = "spine", "west"
        else:
            wrong.append(f"{name} belongs to no group")
            continue
        counts[group] += 1
        side = port_side(design, pin)
        if side != wanted:
            wrong.append(f"{name} on {side}")
    report("member pin sides", not wrong and not unplaced,
           f"{counts['spine']} spine-edge pins west, {counts['mac']} MAC pins east" +
           (f"; {len(wrong)} misplaced, such as {wrong[:3]}" if wrong else "") +
           (f"; {len(unplaced)} unplaced" if unplaced else ""))


def check_member_macros(report, design, library):
    macros = macros_of(design, library)
    sides = []
    for component, master in macros:
        signals = [name for name, pin in master.pins.items() if pin.use not in ("POWER", "GROUND")]
        sides.append((component, placed_box(component, master), turned_side(pin_edge(master, signals), component.orient)))
    narrow = []
    pairs = 0
    one_sided = 0
    for component, box, side in sides:
        if side not in ("west", "east"):
            narrow.append(f"{component.name} pins face {side}")
            continue
        neighbour = None
        for other, other_box, other_side in sides:
            if other is component or other_box[1] >= box[3] or other_box[3] <= box[1]:
                continue
            gap = other_box[0] - box[2] if side == "east" else box[0] - other_box[2]
            if gap >= 0 and (neighbour is None or gap < neighbour[0]):
                neighbour = (gap, other, other_side)
        if neighbour is None:
            continue
        if neighbour[0] < MIN_PIN_CHANNEL:
            narrow.append(f"{component.name} pins {neighbour[0]:.2f} um from {neighbour[1].name}")
        elif neighbour[2] == ("west" if side == "east" else "east"):
            pairs += 1
        else:
            one_sided += 1
    rows = {}
    for component, box, side in sides:
        rows.setdefault(round(box[1], 3), []).append(component)
    wanted = sum(len(row) // 2 for row in rows.values())
    report("member macro orientation", not narrow and pairs // 2 >= wanted,
           f"{len(macros)} macros in {len(rows)} rows, {pairs // 2} pairs sharing a pin channel "
           f"(at least {wanted}), {one_sided} pin edges facing a back across a channel" +
           (f"; {narrow[:3]}" if narrow else ""))


def member_partitions(design, library):
    found = {}
    for component, master in macros_of(design, library):
        match = re.search(r"g_member\\?\[(\d+)\\?\]", component.name)
        if match and master.name == "lag_member":
            found[int(match.group(1))] = (component, master)
    return found


def check_top_partitions(report, design, library):
    partitions = member_partitions(design, library)
    if not partitions:
        report("top partitions", False, "no lag_member instances")
        return None
    left, bottom, right, top = design.die
    off_grid = []
    facing = []
    for member, (component, master) in sorted(partitions.items()):
        if component.status not in ("FIXED", "FIRM"):
            off_grid.append(f"{component.name} is {component.status}")
        if not (is_multiple(component.x - left, COLUMN_GRID) and is_multiple(component.y - bottom, ROW_GRID)):
            off_grid.append(f"{component.name} at {component.x:.3f},{component.y:.3f}")
        spine_pins = [name for name in master.pins if not name.startswith("mac_") and master.pins[name].use == "SIGNAL"]
        side = turned_side(pin_edge(master, spine_pins), component.orient)
        box = placed_box(component, master)
        towards_centre = "east" if (box[0] + box[2]) / 2 < (left + right) / 2 else "west"
        wanted_orient = "N" if member % 2 == 0 else "FN"
        wanted_side = "west" if member % 2 == 0 else "east"
        if side != towards_centre or component.orient != wanted_orient or towards_centre != wanted_side:
            facing.append(f"{component.name} {component.orient} spine edge {side}")
    report("top partition grid", not off_grid,
           f"{len(partitions)} partitions, origins on {COLUMN_GRID} x {ROW_GRID} um" +
           (f"; {off_grid[:3]}" if off_grid else ""))

    rows = {}
    for member, (component, master) in partitions.items():
        rows.setdefault(member // 2, []).append(placed_box(component, master))
    unpaired = [row for row, boxes in rows.items() if len(boxes) != 2 or abs(boxes[0][1] - boxes[1][1]) > 1e-6]
    report("top partition orientation", not facing and not unpaired,
           "even members R0 east, odd members MY west, each pair's spine edges facing the spine" +
           (f"; {facing[:3]}" if facing else "") + (f"; rows not paired: {unpaired}" if unpaired else ""))

    channels = []
    for column in (0, 1):
        boxes = sorted((placed_box(*partitions[member]) for member in partitions if member % 2 == column), key=lambda box: box[1])
        channels += [later[1] - earlier[3] for earlier, later in zip(boxes, boxes[1:])]
    widest = max(channels, default=0.0)
    report("top channels", widest <= MAX_CHANNEL and all(gap >= 0 for gap in channels),
           f"channels between partitions {sorted({round(gap, 3) for gap in channels})} um, at most {MAX_CHANNEL} um")
    return partitions


def check_top_pins(report, design, library, partitions):
    left, bottom, right, top = design.die
    west_edge = max(placed_box(*partitions[m])[2] for m in partitions if m % 2 == 1)
    east_edge = min(placed_box(*partitions[m])[0] for m in partitions if m % 2 == 0)
    members = len(partitions)
    widths = {}
    for name in design.pins:
        base, bit = bus_name(name)
        widths[base] = max(widths.get(base, 0), bit + 1)
    wrong = []
    unplaced = []
    south = mac = 0
    for name, pin in design.pins.items():
        base, bit = bus_name(name)
        if base in ("VDD", "VSS"):
            continue
        if pin["x"] is None:
            unplaced.append(name)
            continue
        side = port_side(design, pin)
        if base.startswith("mac_"):
            mac += 1
            member = bit // max(1, widths[base] // members)
            box = placed_box(*partitions[member])
            wanted = "east" if member % 2 == 0 else "west"
            if side != wanted or not box[1] <= pin["y"] <= box[3]:
                wrong.append(f"{name} on {side} at y {pin['y']:.2f}")
        elif base.startswith(SOUTH_PREFIXES) or base in SOUTH_NAMES or base == "ring_rst_n":
            south += 1
            if side != "south" or not west_edge <= pin["x"] <= east_edge:
                wrong.append(f"{name} on {side} at x {pin['x']:.2f}")
        else:
            wrong.append(f"{name} belongs to no group")
    report("top pin sides", not wrong and not unplaced,
           f"{south} pins on the south edge within the spine ({west_edge:.3f} to {east_edge:.3f} um), "
           f"{mac} MAC pins beside their partitions" +
           (f"; {len(wrong)} misplaced, such as {wrong[:3]}" if wrong else "") +
           (f"; {len(unplaced)} unplaced" if unplaced else ""))


def check_scan(report, level, design, library, expected, ring_chains):
    pin_net = {}
    drivers = {}
    loads = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
            if instance == "PIN":
                port = design.pins.get(pin)
                if port and port["direction"] == "INPUT":
                    drivers[net] = (instance, pin)
                else:
                    loads.setdefault(net, []).append((instance, pin))
                continue
            component = design.components.get(instance)
            if component is None:
                raise Unreadable(f"{design.path}: net {net} names unknown instance {instance}")
            lef_pin = library.masters[component.master].pins.get(pin)
            if lef_pin is None:
                raise Unreadable(f"{design.path}: {component.master} has no pin {pin}")
            if lef_pin.direction == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))

    def master_of(instance):
        return library.masters[design.components[instance].master]

    def through(master):
        inputs = [name for name, pin in master.pins.items() if pin.direction == "INPUT" and pin.use == "SIGNAL"]
        outputs = [name for name, pin in master.pins.items() if pin.direction == "OUTPUT"]
        if len(inputs) == 1 and len(outputs) == 1 and master.kind.startswith("CORE") and "SI" not in master.pins:
            return inputs[0], outputs[0]
        return None

    def clock_root(instance, pin, depth=0):
        net = pin_net.get((instance, pin))
        driver = drivers.get(net)
        if driver is None or depth > 64:
            return None
        if driver[0] == "PIN":
            return driver[1]
        master = master_of(driver[0])
        if "GCLK" in master.pins:
            return clock_root(driver[0], "CLK", depth + 1)
        passing = through(master)
        return clock_root(driver[0], passing[0], depth + 1) if passing else None

    def next_steps(net, depth=0):
        found = []
        for instance, pin in loads.get(net, []):
            if instance == "PIN":
                found.append(("port", pin))
            elif pin == "SI":
                found.append(("flop", instance))
            elif depth < 8:
                passing = through(master_of(instance))
                if passing and pin == passing[0]:
                    found += next_steps(pin_net.get((instance, passing[1])), depth + 1)
        return found

    problems = []
    lengths = []
    for chain in range(expected):
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        steps = next_steps(pin_net.get(("PIN", start)))
        flops = []
        domains = set()
        while True:
            flop_steps = [step for step in steps if step[0] == "flop"]
            port_steps = [step for step in steps if step[0] == "port" and step[1] == end]
            if len(flop_steps) == 1 and not port_steps:
                instance = flop_steps[0][1]
                if instance in flops:
                    problems.append(f"chain {chain} loops")
                    break
                flops.append(instance)
                domains.add(clock_root(instance, "CLK"))
                output = [name for name, pin in master_of(instance).pins.items() if pin.direction == "OUTPUT"]
                steps = next_steps(pin_net.get((instance, output[0]))) if output else []
                continue
            if port_steps and not flop_steps and flops:
                break
            problems.append(f"chain {chain} breaks after {len(flops)} flops")
            flops = None
            break
        if flops is None:
            continue
        lengths.append(len(flops))
        wanted = "ring_clk" if chain in ring_chains else "clk"
        if len(flops) > MAX_CHAIN_FLOPS:
            problems.append(f"chain {chain} has {len(flops)} flops")
        if domains != {wanted}:
            problems.append(f"chain {chain} clocked by {sorted(str(domain) for domain in domains)}")
    flops_total = sum(1 for component in design.components.values() if "SI" in library.masters[component.master].pins)
    report(f"{level} scan chains", not problems,
           f"{len(lengths)} of {expected} chains traced, longest {max(lengths, default=0)} flops, "
           f"{sum(lengths)} of {flops_total} scan flops" + (f"; {problems[:4]}" if problems else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--member", required=True, help="placed DEF of lag_member")
    parser.add_argument("--top", required=True, help="placed DEF of lag_tx")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, SRAM and partition LEFs")
    parser.add_argument("--member-flow", required=True, help="folder of the partition's layout scripts")
    parser.add_argument("--top-flow", required=True, help="folder of the top's layout scripts")
    arguments = parser.parse_args()

    report = Report()
    try:
        library = Library()
        for path in arguments.lef:
            read_lef(path, library)
        for layer in ("M6",) + ZERO_OFFSET_LAYERS:
            if layer not in library.layers:
                raise Unreadable(f"no layer {layer} in the LEFs")
        sites = [master for master in library.masters.values() if master.kind.startswith("CORE")]
        library.row_height = min((master.height for master in sites), default=0.27)

        member = read_def(arguments.member, library)
        top = read_def(arguments.top, library)

        check_utilization(report, "member", member, library)
        check_halos(report, "member", member, library)
        check_member_pins(report, member)
        check_member_macros(report, member, library)
        check_grid(report, "member", member, library)
        member_phase = check_reserved(report, "member", member, library)
        check_scan(report, "member", member, library, MEMBER_CHAINS, {MEMBER_CHAINS - 1})
        check_layers(report, "member", member, arguments.member_flow)

        partitions = check_top_partitions(report, top, library)
        check_halos(report, "top", top, library)
        if partitions:
            check_top_pins(report, top, library, partitions)
        check_grid(report, "top", top, library)
        top_phase = check_reserved(report, "top", top, library)
        check_scan(report, "top", top, library, TOP_CHAINS, {TOP_CHAINS - 1})
        check_layers(report, "top", top, arguments.top_flow)

        if partitions and member_phase is not None and top_phase is not None:
            misaligned = []
            for index, (component, _) in sorted(partitions.items()):
                phase = round((component.y - top.die[1] + member_phase) % RESERVED_PERIOD, 4)
                if not math.isclose(phase % RESERVED_PERIOD, top_phase % RESERVED_PERIOD, abs_tol=1e-4):
                    misaligned.append(component.name)
            report("reserved tracks aligned between levels", not misaligned,
                   f"partition phase {member_phase} um plus each origin against top phase {top_phase} um" +
                   (f"; misaligned: {misaligned}" if misaligned else ""))
        else:
            report("reserved tracks aligned between levels", False, "a level has no reserved tracks or partitions")
    except Unreadable as error:
        report("input", False, str(error))
        return 2
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
