"""Picture of a layout: klayout -zz -r scripts/layout_shot.py -rd gds=IN -rd lyp=LAYERS -rd png=OUT

Draws the whole die of a GDS (or a DEF with its LEFs through the technology file given
as -rd lyt=) with the kit's layer colours, and writes a PNG. Fails when the input is
missing or holds no top cell.
"""

import os
import sys

import pya

SIZE = (1200, 1900)


def main():
    source = globals().get("gds", "")
    layers = globals().get("lyp", "")
    out = globals().get("png", "")
    if not source or not out or not os.path.isfile(source):
        print(f"layout_shot: no input layout '{source}'")
        sys.exit(1)
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(source, True)
    layout = view.cellview(index).layout()
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"layout_shot: {source} has {len(tops)} top cells, not one")
        sys.exit(1)
    if layers:
        view.load_layer_props(layers)
    view.max_hier()
    view.zoom_fit()
    view.save_image(out, *SIZE)
    box = tops[0].dbbox()
    print(f"layout_shot: {tops[0].name} {box.width():.2f} x {box.height():.2f} um -> {out}")


main()
