#!/usr/bin/env python3
"""Picture of a routed haddock_obr GDS, drawn with the platform's layer colours."""

import argparse
import os
import sys

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--layers", default="M2,M3,M4,M5,M6,M7",
                        help="layer names from the layer properties to show")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    properties = os.path.join(flow_home, "platforms/asap7/KLayout/asap7.lyp")
    if not os.path.isfile(args.gds):
        sys.exit(f"gds_png: no GDS at {args.gds}")
    if not os.path.isfile(properties):
        sys.exit(f"gds_png: no layer properties at {properties}")

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.max_hier()

    # Only the named layers stay visible, so that the picture shows the
    # routing and the power mesh rather than the cells' insides.
    shown = set(args.layers.split(","))
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        words = node.name.split()
        node.visible = "drawing" in words and bool(shown.intersection(words))
        node.dither_pattern = 0
        iterator.next()

    view.zoom_fit()
    outline = view.cellview(0).layout().top_cell().dbbox()
    height = int(args.width * outline.height() / max(outline.width(), 1e-9))
    view.save_image(args.png, args.width, height)
    print(f"gds_png: {args.png}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
