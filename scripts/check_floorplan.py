#!/usr/bin/env python3
"""Holds a placed haddock_obr and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

# starting utilization of the plan, and what taps, port buffers and repair may add by placement
PLANNED_UTILIZATION = 54.0
PLACED_GROWTH = 10.0
ASPECT = 1.5

SIGNAL_LAYERS = [f"M{n}" for n in range(1, 8)]
SUPPLY_LAYERS = {"M1", "M2", "M5", "M6", "M8", "M9"}
PIN_LAYER = "M9"

LANE_PORTS = re.compile(r"^(rx(\d)_(data\[\d+\]|valid)|rxclk(\d)|rst_rx(\d)_n)$")
EAST_PORTS = re.compile(r"^m_axis_t")
# a chain never ends on the first stage of a synchronizer
SYNC_FIRST_STAGE = re.compile(r"^u_.*sync.*\.stage1")
NORTH_PORTS = re.compile(r"^(core_clk|cfg_clk|rst_core_n|rst_cfg_n|s_axil_.*|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$")

SETTINGS = [
    "FLOOR_CELL_AREA", "FLOOR_UTILIZATION", "FLOOR_ASPECT", "FLOOR_PIN_CHANNEL",
    "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "IO_PLACER_H", "IO_PLACER_V",
    "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER", "MAX_CLK_ROUTING_LAYER",
    "TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "PIN_PLAN",
]

# DEF orientations as (x, y) maps, the flipped ones mirrored about the y axis first
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FW": lambda x, y: (-y, -x), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x),
}


class Fault(Exception):
    pass


def read_settings(config):
    # The timing ECO may leave SLVT and RVT cells, so every flavor's LEF is read.
    command = ["make", "-s", "-C", FLOW_HOME, f"DESIGN_CONFIG={os.path.abspath(config)}", "ASAP7_USE_VT=LVT SLVT RVT"]
    command += [f"print-{name}" for name in SETTINGS]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    if result.returncode:
        raise Fault(f"make could not print the settings: {result.stderr.strip()[-300:]}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(": ")
        if name in SETTINGS:
            settings[name] = value.strip()
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        raise Fault(f"settings not printed: {', '.join(missing)}")
    return settings


def read_lefs(paths):
    masters = {}
    layers = []
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING", text, re.M):
            layers.append(match.group(1))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INOUT",
                                      use.group(1) if use else "SIGNAL")
            if not size or not kind:
                raise Fault(f"{path}: macro {name} has no SIZE or CLASS")
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                             "class": kind.group(1), "pins": pins}
    if not layers:
        raise Fault("no routing layers in the LEF files")
    return masters, layers


def def_section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    if not match:
        raise Fault(f"the DEF has no {name} section")
    items = re.split(r"^\s*-\s", match.group(1), flags=re.M)
    return [item.split() for item in items[1:]]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise Fault("the DEF has no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    design = {"units": int(units.group(1)), "die": [int(value) / scale for value in die.groups()], "rows": [], "components": {},
              "pins": {}, "special": [], "nets": {}, "routed_layers": {}}

    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale))
    if not design["rows"]:
        raise Fault("the DEF has no rows")

    for tokens in def_section(text, "COMPONENTS"):
        name, master = tokens[0], tokens[1]
        status = next((word for word in ("PLACED", "FIXED", "COVER") if word in tokens), None)
        if status is None:
            design["components"][name] = {"master": master, "placed": False}
            continue
        at = tokens.index(status)
        design["components"][name] = {"master": master, "placed": True,
                                      "x": int(tokens[at + 2]) / scale, "y": int(tokens[at + 3]) / scale,
                                      "orient": tokens[at + 5]}

    for tokens in def_section(text, "PINS"):
        name = tokens[0]
        pin = {"name": name, "layer": None, "use": "SIGNAL", "placed": False}
        for index, token in enumerate(tokens):
            if token == "USE":
                pin["use"] = tokens[index + 1]
            elif token == "DIRECTION":
                pin["direction"] = tokens[index + 1]
            elif token == "LAYER":
                pin["layer"] = tokens[index + 1]
                pin.setdefault("layers", set()).add(tokens[index + 1])
                corner = tokens.index("(", index)
                pin.setdefault("shapes", []).append(
                    (tokens[index + 1], [int(tokens[at]) for at in (corner + 1, corner + 2, corner + 5, corner + 6)]))
            elif token in ("PLACED", "FIXED"):
                pin["placed"] = True
                pin["status"] = token
                pin["origin"] = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
                pin["x"] = int(tokens[index + 2]) / scale
                pin["y"] = int(tokens[index + 3]) / scale
        design["pins"].setdefault(name, []).append(pin)

    for tokens in def_section(text, "SPECIALNETS"):
        net = tokens[0]
        index = 0
        while index < len(tokens):
            if tokens[index] in ("ROUTED", "NEW", "FIXED", "COVER") and index + 2 < len(tokens):
                layer, width = tokens[index + 1], tokens[index + 2]
                points = []
                cursor = index + 3
                via = None
                shape = None
                while cursor < len(tokens) and tokens[cursor] not in ("NEW", ";"):
                    if tokens[cursor] == "(":
                        points.append(tokens[cursor + 1:cursor + 3])
                        cursor += 4
                        continue
                    if tokens[cursor] == "+":
                        if tokens[cursor + 1] == "SHAPE":
                            shape = tokens[cursor + 2]
                        cursor += 3 if tokens[cursor + 1] == "SHAPE" else 2
                        continue
                    via = tokens[cursor]
                    cursor += 1
                # DRCFILL patches only pad the via stacks
                if width.isdigit() and shape != "DRCFILL":
                    design["special"].append({"net": net, "layer": layer, "width": int(width) / scale,
                                              "wire": len(points) >= 2 and via is None})
                index = cursor
            else:
                index += 1

    for tokens in def_section(text, "NETS"):
        net = tokens[0]
        connections = []
        index = 1
        while index < len(tokens) and tokens[index] == "(":
            connections.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        design["nets"][net] = connections
        layers = {tokens[at + 1] for at in range(index, len(tokens) - 1) if tokens[at] in ("ROUTED", "NEW")}
        if layers:
            design["routed_layers"][net] = layers
    return design


def export_def(odb, folder):
    out = os.path.join(folder, "design.def")
    script = os.path.join(folder, "export.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{odb}}}\nwrite_def {{{out}}}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                            capture_output=True, text=True, timeout=600)
    if result.returncode or not os.path.exists(out):
        raise Fault(f"openroad could not write a DEF from {odb}: {result.stdout[-300:]} {result.stderr[-300:]}")
    return out


def box(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def core_box(design):
    die = design["die"]
    margin = min(row[1] for row in design["rows"]) - die[1]
    return die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin


def macros_of(design, masters):
    return {name: component for name, component in design["components"].items()
            if masters[component["master"]]["class"] == "BLOCK"}


# rules

def check_utilization(design, masters, settings):
    core = core_box(design)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    core_area = core_width * core_height
    macro_area = cell_area = tap_area = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        area = master["width"] * master["height"]
        if master["class"] == "BLOCK":
            macro_area += area
        elif component["master"].startswith("TAPCELL"):
            tap_area += area
        elif not component["master"].startswith(("FILLER", "DECAP")):
            cell_area += area
    planned = float(settings["FLOOR_UTILIZATION"])
    planned_cells = float(settings["FLOOR_CELL_AREA"])
    starting = 100.0 * (planned_cells + macro_area) / core_area
    placed = 100.0 * (cell_area + tap_area + macro_area) / core_area
    aspect = core_width / core_height
    faults = []
    if planned != PLANNED_UTILIZATION:
        faults.append(f"FLOOR_UTILIZATION is {planned}, the plan's is {PLANNED_UTILIZATION}")
    if abs(starting - PLANNED_UTILIZATION) > 0.5:
        faults.append(f"the outline gives {starting:.1f}% at FLOOR_CELL_AREA, not {PLANNED_UTILIZATION}%")
    if abs(aspect - ASPECT) > 0.05 or core_width <= core_height:
        faults.append(f"the core is {core_width:.1f} x {core_height:.1f} um, not {ASPECT}:1 wide")
    if not 0.9 * planned_cells <= cell_area <= 1.2 * planned_cells:
        faults.append(f"{cell_area:.0f} um2 of cells against FLOOR_CELL_AREA of {planned_cells:.0f}, so the outline needs a new figure")
    if placed > PLANNED_UTILIZATION + PLACED_GROWTH:
        faults.append(f"placed utilization {placed:.1f}% is over {PLANNED_UTILIZATION + PLACED_GROWTH:.0f}%")
    summary = (f"core {core_width:.2f} x {core_height:.2f} um, starting {starting:.1f}%, placed {placed:.1f}% "
               f"({cell_area:.0f} um2 cells, {tap_area:.0f} taps, {macro_area:.0f} macros)")
    return faults, summary


def check_keepouts(design, masters, settings):
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    macros = macros_of(design, masters)
    core = core_box(design)
    faults = []
    boxes = {name: box(component, masters) for name, component in macros.items() if component["placed"]}
    for name in sorted(set(macros) - set(boxes)):
        faults.append(f"{name} is not placed")
    for name, (x0, y0, x1, y1) in boxes.items():
        if x0 < core[0] - 1e-3 or y0 < core[1] - 1e-3 or x1 > core[2] + 1e-3 or y1 > core[3] + 1e-3:
            faults.append(f"{name} lies outside the core")
        for other, (u0, v0, u1, v1) in boxes.items():
            if other > name and u0 < x1 - 1e-3 and x0 < u1 - 1e-3 and v0 < y1 - 1e-3 and y0 < v1 - 1e-3:
                faults.append(f"{name} overlaps {other}")
    zones = [(x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y) for x0, y0, x1, y1 in boxes.values()]

    def inside(x0, y0, x1, y1):
        return any(x0 < u1 - 1e-3 and u0 < x1 - 1e-3 and y0 < v1 - 1e-3 and v0 < y1 - 1e-3 for u0, v0, u1, v1 in zones)

    # the rows hold the keep-out for legalization, so they are judged at every stage
    row_height = min(b[1] - a[1] for a, b in zip(sorted(design["rows"], key=lambda row: row[1]),
                                                 sorted(design["rows"], key=lambda row: row[1])[1:])
                     if b[1] > a[1])
    rows = [row for row in design["rows"] if inside(row[0], row[1], row[0] + row[2], row[1] + row_height)]
    if rows:
        faults.append(f"{len(rows)} rows reach into a macro keep-out, such as the one at y = {rows[0][1]:.3f} um")

    # a global placement is not yet on the rows, and the legalizer moves its cells out of the keep-outs
    row_ys = {round(row[1], 3) for row in design["rows"]}
    cells = [(name, component) for name, component in design["components"].items()
             if name not in macros and component["placed"]]
    on_rows = sum(round(component["y"], 3) in row_ys for _, component in cells)
    legal = on_rows > 0.99 * len(cells)
    intruders = [name for name, component in cells if inside(*box(component, masters))] if legal else []
    if intruders:
        faults.append(f"{len(intruders)} cells inside a macro keep-out, such as {', '.join(intruders[:3])}")
    stage = "no cell inside" if legal else "cells not legalized yet, so only the rows are judged"
    return faults, f"{len(boxes)} macros, keep-out {halo_x} x {halo_y} um, no row inside, {stage}"


def side_of(pin, die):
    x, y = pin["x"], pin["y"]
    distances = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
    side = min(distances, key=distances.get)
    return side if distances[side] < 1.0 else None


def signal_pins(design):
    return [(name, shapes) for name, shapes in design["pins"].items() if shapes[0]["use"] not in ("POWER", "GROUND")]


def check_pins(design, masters, settings):
    die = design["die"]
    faults = []
    lane_span = {}
    layers = {"west": settings["IO_PLACER_H"], "east": settings["IO_PLACER_H"], "north": settings["IO_PLACER_V"]}
    count = 0
    for name, shapes in signal_pins(design):
        pin = shapes[0]
        count += 1
        if not pin["placed"]:
            faults.append(f"{name} is not placed")
            continue
        side = side_of(pin, die)
        lane = LANE_PORTS.match(name)
        if lane:
            wanted = "west"
            number = int(next(group for group in lane.groups()[1:] if group and group.isdigit()))
            low, high = lane_span.get(number, (pin["y"], pin["y"]))
            lane_span[number] = (min(low, pin["y"]), max(high, pin["y"]))
        elif EAST_PORTS.match(name):
            wanted = "east"
        elif NORTH_PORTS.match(name):
            wanted = "north"
        else:
            faults.append(f"{name} is not a port of the plan")
            continue
        if side != wanted:
            faults.append(f"{name} is on the {side or 'inside'} edge, not {wanted}")
        elif pin["layer"] != layers[wanted]:
            faults.append(f"{name} is on {pin['layer']}, not {layers[wanted]}")
        if pin["layer"] not in SIGNAL_LAYERS:
            faults.append(f"{name} is on {pin['layer']}, above the signal layers")
    for lane in range(3):
        if lane in lane_span and lane + 1 in lane_span and lane_span[lane][0] <= lane_span[lane + 1][1]:
            faults.append(f"lane {lane} pins reach below lane {lane + 1}'s")
    if sorted(lane_span) != [0, 1, 2, 3]:
        faults.append(f"pins found for lanes {sorted(lane_span)} only")
    return faults, f"{count} signal pins on their sides and layers, lanes 0 to 3 from north to south"


def read_pin_plan(path):
    plan = {}
    units = None
    try:
        with open(path) as rows:
            for line in rows:
                line = line.strip()
                die = re.match(r"# die -?\d+ -?\d+ -?\d+ -?\d+, (\d+) units per um$", line)
                if die:
                    units = int(die.group(1))
                if not line or line.startswith("#") or line.startswith("name,"):
                    continue
                name, direction, edge, layer, *corners = line.split(",")
                if len(corners) != 4:
                    raise Fault(f"{path}: the row of {name} has no rectangle")
                plan[name] = {"direction": direction, "edge": edge, "layer": layer, "rect": [int(value) for value in corners]}
    except OSError as error:
        raise Fault(f"the pin plan can't be read: {error}")
    if units is None or not plan:
        raise Fault(f"{path} has no die line or no pins")
    return plan, units


def check_pin_plan(design, masters, settings):
    path = settings["PIN_PLAN"]
    plan, units = read_pin_plan(path)
    if units != design["units"]:
        return [f"the plan is in {units} units per um, the design in {design['units']}"], ""

    def microns(rect):
        return "(" + " ".join(f"{value / units:.3f}" for value in rect) + ")"

    faults = []
    count = 0
    for name, shapes in signal_pins(design):
        pin = shapes[0]
        count += 1
        planned = plan.get(name)
        if planned is None:
            faults.append(f"{name} is a signal pin that the plan does not hold")
            continue
        if not pin["placed"]:
            faults.append(f"{name} is not placed")
            continue
        count_shapes = sum(len(entry.get("shapes", [])) for entry in shapes)
        if count_shapes != 1:
            faults.append(f"{name} has {count_shapes} shapes, where the plan holds one rectangle")
            continue
        layer, corners = pin["shapes"][0]
        x, y, orient = pin["origin"]
        if orient not in ORIENTATIONS:
            faults.append(f"{name} is placed in orientation {orient}")
            continue
        points = [ORIENTATIONS[orient](corners[0], corners[1]), ORIENTATIONS[orient](corners[2], corners[3])]
        rect = [x + min(point[0] for point in points), y + min(point[1] for point in points),
                x + max(point[0] for point in points), y + max(point[1] for point in points)]
        if layer != planned["layer"] or rect != planned["rect"]:
            faults.append(f"{name} is at {microns(rect)} on {layer}, planned at {microns(planned['rect'])} on {planned['layer']}")
        if pin.get("direction") != planned["direction"]:
            faults.append(f"{name} is an {pin.get('direction')} pin, planned as {planned['direction']}")
        if pin["status"] != "FIXED":
            faults.append(f"{name} is {pin['status']}, not FIXED, so a pin placer may move it")
    for name in sorted(set(plan) - set(design["pins"])):
        faults.append(f"{name} is in the plan but not in the design")
    return faults, f"{count} signal pins fixed on their planned layers and rectangles ({os.path.basename(path)}, {len(plan)} pins)"


def pin_edge(component):
    # fakeram pins sit on the left edge of the unmirrored macro
    return "east" if component["orient"] in ("FN", "S") else "west"


def check_macros(design, masters, settings):
    faults = []
    channel = float(settings["FLOOR_PIN_CHANNEL"])
    macros = macros_of(design, masters)
    placed = {name: component for name, component in macros.items() if component["placed"]}
    banks = {}
    tables = {}
    for name, component in placed.items():
        if component["orient"] not in ("N", "FN"):
            faults.append(f"{name} is in orientation {component['orient']}, not R0 or MY")
        bank = re.search(r"bank(\d)_(lo|hi)", name)
        table = re.search(r"table(\d)", name)
        if component["master"] == "fakeram_256x128" and bank:
            banks[(int(bank.group(1)), bank.group(2))] = component
        elif component["master"] == "fakeram7_64x28" and table:
            tables[int(table.group(1))] = component
        else:
            faults.append(f"{name} ({component['master']}) is no bank or table of the plan")
    if sorted(banks) != sorted((bank, half) for bank in range(4) for half in ("lo", "hi")):
        faults.append(f"found banks {sorted(banks)}, not 0 to 3 lo and hi")
        return faults, ""
    if sorted(tables) != [0, 1]:
        faults.append(f"found tables {sorted(tables)}, not 0 and 1")
    row_y = {round(component["y"], 3) for component in banks.values()}
    if len(row_y) != 1:
        faults.append(f"banks stand at {len(row_y)} heights, not in one row")
    previous = None
    for bank in range(4):
        lo, hi = banks[(bank, "lo")], banks[(bank, "hi")]
        lo_box, hi_box = box(lo, masters), box(hi, masters)
        if pin_edge(lo) != "east" or pin_edge(hi) != "west":
            faults.append(f"bank {bank} pins do not face its channel (lo {lo['orient']}, hi {hi['orient']})")
        gap = hi_box[0] - lo_box[2]
        if abs(gap - channel) > 0.1:
            faults.append(f"bank {bank} channel is {gap:.3f} um, not {channel}")
        if previous is not None and lo_box[0] < previous - 1e-3:
            faults.append(f"bank {bank} lies west of bank {bank - 1}")
        previous = hi_box[2]
    for number, table in tables.items():
        if pin_edge(table) != "east":
            faults.append(f"table {number} pins face {pin_edge(table)}, not east toward the slot check")
    return faults, f"banks 0 to 3 west to east in one row, pins into {channel} um channels, tables facing east"


def check_layers(design, masters, settings):
    layers = design["layers"]
    faults = []
    order = {layer: index for index, layer in enumerate(layers)}
    top = order.get(SIGNAL_LAYERS[-1])
    # an unset clock layer follows the signal layers
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER", "MAX_CLK_ROUTING_LAYER"):
        if settings[name] and settings[name] not in SIGNAL_LAYERS:
            faults.append(f"{name} is {settings[name]}, outside M1 to M7")
    if settings["MAX_ROUTING_LAYER"] != "M7":
        faults.append(f"MAX_ROUTING_LAYER is {settings['MAX_ROUTING_LAYER']}, not M7")
    straps = {}
    for shape in design["special"]:
        if shape["wire"]:
            straps.setdefault(shape["net"], set()).add(shape["layer"])
    for net in ("VDD", "VSS"):
        found = straps.get(net, set())
        if found - SUPPLY_LAYERS:
            faults.append(f"{net} has straps on {', '.join(sorted(found - SUPPLY_LAYERS))}")
        if not {"M8", "M9"} <= found:
            faults.append(f"{net} has no M8 and M9 mesh")
        pins = design["pins"].get(net, [])
        if not pins:
            faults.append(f"{net} has no block pin")
        elif set().union(*(pin.get("layers", set()) for pin in pins)) != {PIN_LAYER}:
            faults.append(f"{net} pins are on {sorted(set().union(*(pin.get('layers', set()) for pin in pins)))}, not {PIN_LAYER} only")
    high = sorted(net for net, used in design["routed_layers"].items()
                  if any(order.get(layer, 0) > top for layer in used))
    if high:
        faults.append(f"{len(high)} signal nets routed above M7, such as {high[0]}")
    return faults, f"signals within {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, supply straps on {', '.join(sorted(SUPPLY_LAYERS))}, pins on {PIN_LAYER}"


def check_scan(design, masters, settings):
    faults = []
    pin_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
    components = design["components"]

    def master_of(instance):
        return masters[components[instance]["master"]]

    # scan_in and scan_out pass a test_mode gate on its A input
    def passes(instance, pin):
        name = components[instance]["master"]
        return name.startswith(("BUF", "INV", "HB", "DLL", "DHL")) or (name.startswith("AND2") and pin == "A")

    def outputs(instance):
        return [pin for pin, (direction, use) in master_of(instance)["pins"].items()
                if direction == "OUTPUT" and use == "SIGNAL"]

    def inputs(instance):
        return [pin for pin, (direction, use) in master_of(instance)["pins"].items()
                if direction == "INPUT" and use == "SIGNAL"]

    def next_stops(net, depth=0):
        stops = []
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    stops.append(("port", pin))
            elif pin == "SI" and "SI" in master_of(instance)["pins"]:
                stops.append(("flop", instance))
            elif passes(instance, pin) and depth < 12 and pin in inputs(instance):
                for out in outputs(instance):
                    if (instance, out) in pin_net:
                        stops += next_stops(pin_net[(instance, out)], depth + 1)
        return stops

    drivers = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                direction = design["pins"].get(pin, [{}])[0].get("direction")
                if direction == "INPUT":
                    drivers[net] = ("PIN", pin)
            elif pin in master_of(instance)["pins"] and master_of(instance)["pins"][pin][0] == "OUTPUT":
                drivers[net] = (instance, pin)

    def domain(instance):
        net = pin_net.get((instance, "CLK"))
        for _ in range(40):
            if net is None or net not in drivers:
                return None
            source, pin = drivers[net]
            if source == "PIN":
                return pin
            candidates = ["CLK"] if "CLK" in master_of(source)["pins"] else inputs(source)
            if len(candidates) != 1:
                return None
            net = pin_net.get((source, candidates[0]))
        return None

    flops = [name for name, component in components.items()
             if "SI" in masters[component["master"]]["pins"] and "SE" in masters[component["master"]]["pins"]]
    # ASAP7 has no scan flop with an asynchronous set or reset, so those stay off the chains
    plain, asynchronous = [], []
    for name, component in components.items():
        pins = masters[component["master"]]["pins"]
        if component["master"].startswith(("DFF", "SDF")) and "CLK" in pins and name not in flops:
            (asynchronous if {"RESETN", "SETN"} & set(pins) else plain).append(name)
    ports = sorted((name for name in design["pins"] if name.startswith("scan_in[")), key=lambda name: int(name[8:-1]))
    if not ports:
        return ["the design has no scan_in ports"], ""
    if not flops:
        return [f"no scan flops, so {len(ports)} chains are not stitched yet"], ""

    on_chain = {}
    lengths = []
    by_domain = {}
    for port in ports:
        net = next((net for net, connections in design["nets"].items() if ("PIN", port) in connections), None)
        chain = []
        while True:
            stops = next_stops(net) if net else []
            if not stops and not chain:
                faults.append(f"{port} reaches no scan flop, so its chain is not stitched")
                break
            if len(stops) != 1:
                faults.append(f"{port} chain stops after {len(chain)} flops with {len(stops)} next stops")
                break
            kind, name = stops[0]
            if kind == "port":
                if name != port.replace("scan_in", "scan_out"):
                    faults.append(f"{port} chain ends at {name}")
                break
            if name in on_chain:
                faults.append(f"{name} is on both {on_chain[name]} and {port}")
                break
            on_chain[name] = port
            chain.append(name)
            out = next((pin for pin in outputs(name) if (name, pin) in pin_net), None)
            net = pin_net.get((name, out)) if out else None
        domains = {domain(flop) for flop in chain}
        if None in domains:
            faults.append(f"{port} chain has flops whose clock does not trace to a port")
        elif len(domains) > 1:
            faults.append(f"{port} chain mixes clocks {', '.join(sorted(domains))}")
        elif chain:
            by_domain.setdefault(next(iter(domains)), []).append(len(chain))
        if chain and SYNC_FIRST_STAGE.match(chain[-1]):
            faults.append(f"{port} chain ends on the synchronizer stage {chain[-1]}")
        lengths.append(f"{port[7:]}:{'/'.join(sorted(d for d in domains if d))}:{len(chain)}")
    for clock, sizes in sorted(by_domain.items()):
        if max(sizes) - min(sizes) > 1:
            faults.append(f"{clock} chains run from {min(sizes)} to {max(sizes)} flops, not within one flop of each other")
    missing = [flop for flop in flops if flop not in on_chain]
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
    if plain:
        faults.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    return faults, (f"{len(ports)} chains, one clock each and balanced within it ({' '.join(lengths)}), none ending on a "
                    f"synchronizer stage, {len(asynchronous)} flops with asynchronous reset left out")


def read_pending(path):
    listed = {}
    if not os.path.exists(path):
        return listed
    with open(path) as rows:
        for line in rows:
            key, _, reason = line.strip().partition(" ")
            if key and not key.startswith("#"):
                listed[key] = reason.strip()
    return listed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="placed database (.odb) or DEF")
    parser.add_argument("--config", required=True, help="the flow's DESIGN_CONFIG")
    parser.add_argument("--pending", default="signoff/pending", help="list of open misses")
    parser.add_argument("--plan", help="pin plan in place of the flow's PIN_PLAN")
    args = parser.parse_args()

    rules = [("utilization", check_utilization), ("keepouts", check_keepouts), ("pins", check_pins),
             ("pin_plan", check_pin_plan), ("macros", check_macros), ("layers", check_layers), ("scan", check_scan)]
    try:
        settings = read_settings(args.config)
        if args.plan:
            settings["PIN_PLAN"] = args.plan
        lefs = [settings["TECH_LEF"], settings["SC_LEF"]] + settings["ADDITIONAL_LEFS"].split()
        masters, layers = read_lefs(lefs)
        with tempfile.TemporaryDirectory() as folder:
            path = export_def(args.layout, folder) if args.layout.endswith(".odb") else args.layout
            design = read_def(path)
        design["layers"] = layers
        unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
        if unknown:
            raise Fault(f"masters without a LEF: {', '.join(unknown[:5])}")
    except (Fault, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL setup: {error}")
        print(f"check_floorplan: 0 passed, {len(rules)} failed")
        return 1

    # A miss listed in the pending file under floorplan_RULE stays open without failing the
    # run, and a listed rule that passes fails, so that the list never goes stale.
    listed = read_pending(args.pending)
    passed = failed = opened = 0
    for name, rule in rules:
        try:
            faults, summary = rule(design, masters, settings)
        except (Fault, KeyError, ValueError, IndexError, ZeroDivisionError) as error:
            faults, summary = [f"the rule could not run: {error!r}"], ""
        key = f"floorplan_{name}"
        if faults and key in listed:
            opened += 1
            for fault in faults:
                print(f"OPEN {name}: {fault} (pending: {listed[key]})")
        elif faults:
            failed += 1
            for fault in faults:
                print(f"FAIL {name}: {fault}")
        elif key in listed:
            failed += 1
            print(f"FAIL {name}: passes, but {args.pending} still lists {key}")
        else:
            passed += 1
            print(f"PASS {name}: {summary}")
    print(f"check_floorplan: {passed} passed, {failed} failed, {opened} open")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
