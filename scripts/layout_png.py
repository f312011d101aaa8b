#!/usr/bin/env python3
"""Small picture of a placed haddock_obr: macros, pins, registers coloured by unit, clock tree cells, Vt-swapped cells, ECO cells."""

import argparse
import os
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Fault, box, export_def, read_def, read_lefs, read_settings  # noqa: E402

# unit prefix, label, colour
UNITS = [
    ("u_lane", "lanes", 0x1f77b4),
    ("u_deskew", "deskew", 0x17becf),
    ("u_slot_check", "slot check", 0x2ca02c),
    ("u_reassembly", "reassembly", 0xd62728),
    ("u_epoch_release", "epoch release", 0xff7f0e),
    ("u_config", "config", 0x9467bd),
]
OTHER_FLOP = 0x7f7f7f
CLOCK = 0xe000e0
SWAPPED = 0x000000
CLOCK_PREFIXES = ("core_clk_", "cfg_clk_", "rxclk", "clkbuf_", "clkload")
LOGIC = 0xc8c8c8
MACRO = 0x505050
PIN = 0x000000
ADDED = 0x00b000


def unit_of(name):
    for index, (prefix, _, _) in enumerate(UNITS):
        if name.startswith(prefix) or name.startswith("\\" + prefix):
            return index
    return None


def draw(design, masters, out, width, added=()):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("haddock_obr")
    layers = {}
    styles = []

    def layer(key, colour, fill=True):
        if key not in layers:
            number = len(layers) + 1
            layers[key] = layout.layer(number, 0)
            styles.append((number, colour, fill))
        return layers[key]

    def rect(key, colour, x0, y0, x1, y1, fill=True):
        top.shapes(layer(key, colour, fill)).insert(db.DBox(x0, y0, x1, y1))

    frames = []
    clocks = []
    swapped = []
    marked = []

    die = design["die"]
    rect("die", 0x000000, *die, fill=False)

    for name, component in design["components"].items():
        if not component["placed"]:
            continue
        master = masters[component["master"]]
        x0, y0, x1, y1 = box(component, masters)
        if master["class"] == "BLOCK":
            rect("macro", MACRO, x0, y0, x1, y1)
            frames.append((x0, y0, x1, y1))
            edge = 0.8
            if component["orient"] in ("FN", "S"):
                rect("pins", 0xffd700, x1 - edge, y0, x1, y1)
            else:
                rect("pins", 0xffd700, x0, y0, x0 + edge, y1)
            continue
        if component["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        if component["master"].endswith(("_SL", "_R")):
            middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
            swapped.append((middle_x - 0.6, middle_y - 0.6, middle_x + 0.6, middle_y + 0.6))
        if name in added:
            middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
            marked.append((middle_x - 0.8, middle_y - 0.8, middle_x + 0.8, middle_y + 0.8))
        flop = component["master"].startswith(("DFF", "SDF", "DLL", "DHL"))
        unit = unit_of(name)
        if component["master"].startswith("ICG") or name.lstrip("\\").startswith(CLOCK_PREFIXES):
            # Clock cells are drawn a little larger so that the tree shows.
            middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
            clocks.append((middle_x - 0.6, middle_y - 0.6, middle_x + 0.6, middle_y + 0.6))
        elif flop and unit is not None:
            rect(f"unit{unit}", UNITS[unit][2], x0, y0, x1, y1)
        elif flop:
            rect("flop", OTHER_FLOP, x0, y0, x1, y1)
        else:
            rect("logic", LOGIC, x0, y0, x1, y1)

    for frame in frames:
        rect("frame", 0xffffff, *frame, fill=False)
    for cell in clocks:
        rect("clock", CLOCK, *cell)
    for cell in swapped:
        rect("swapped", SWAPPED, *cell)
    for cell in marked:
        rect("added", ADDED, *cell)

    for name, shapes in design["pins"].items():
        pin = shapes[0]
        if pin["use"] in ("POWER", "GROUND") or not pin["placed"]:
            continue
        rect("port", PIN, pin["x"] - 0.6, pin["y"] - 0.6, pin["x"] + 0.6, pin["y"] + 0.6)

    # legend below the die
    legend = [(f"unit{index}", label, colour) for index, (_, label, colour) in enumerate(UNITS)]
    legend.append(("clock", "clock cells", CLOCK))
    if swapped:
        legend.append(("swapped", "SLVT, RVT", SWAPPED))
    if marked:
        legend.append(("added", "ECO cells", ADDED))
    step = (die[2] - die[0]) / len(legend)
    for index, (key, label, colour) in enumerate(legend):
        x = die[0] + index * step
        rect(key, colour, x, die[1] - 9, x + 4, die[1] - 5)
        top.shapes(layer("text", 0x000000)).insert(db.DText(label, db.DTrans(x + 5, die[1] - 8.5)))

    with tempfile.TemporaryDirectory() as folder:
        gds = os.path.join(folder, "picture.gds")
        layout.write(gds)
        view = lay.LayoutView()
        view.load_layout(gds, True)
        style = {number: (colour, fill) for number, colour, fill in styles}
        properties = view.begin_layers()
        while not properties.at_end():
            current = properties.current()
            colour, fill = style.get(current.source_layer, (0x000000, False))
            current.fill_color = colour
            current.frame_color = colour
            current.dither_pattern = 0 if fill else 1
            properties.next()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("default-text-size", "3")
        view.set_config("text-lazy-rendering", "false")
        view.max_hier()
        view.zoom_box(db.DBox(die[0] - 3, die[1] - 12, die[2] + 3, die[3] + 3))
        height = int(width * (die[3] - die[1] + 15) / (die[2] - die[0] + 6))
        view.save_image(out, width, height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="database (.odb) or DEF")
    parser.add_argument("--config", required=True, help="the flow's DESIGN_CONFIG")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--changes", help="an ECO's change list, whose added cells are marked")
    args = parser.parse_args()
    added = set()
    if args.changes:
        with open(args.changes) as stream:
            added = {line.split()[1] for line in stream if line.startswith("added ")}
    try:
        settings = read_settings(args.config)
        masters, _ = read_lefs([settings["TECH_LEF"], settings["SC_LEF"]] + settings["ADDITIONAL_LEFS"].split())
        with tempfile.TemporaryDirectory() as folder:
            path = export_def(args.layout, folder) if args.layout.endswith(".odb") else args.layout
            design = read_def(path)
    except (Fault, OSError) as error:
        print(f"layout_png: {error}")
        return 1
    draw(design, masters, args.out, args.width, added)
    size = os.path.getsize(args.out)
    print(f"layout_png: wrote {args.out}, {size // 1024} KB")
    return 0 if size < 300 * 1024 else 1


if __name__ == "__main__":
    sys.exit(main())
