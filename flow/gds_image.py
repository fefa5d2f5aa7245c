"""Layout picture of a routed level from its GDS"""

import argparse
import re

import klayout.db as kdb
import klayout.lay as klay

# Spare clusters are drawn as squares of this side (um) around their origins, since a cluster is too small to see
MARK_SIDE = 5.0
MARK_LAYER = (10000, 0)


def spare_origins(path):
    origins = []
    with open(path) as handle:
        for line in handle:
            found = re.fullmatch(r"\s+(spare_\d+)\s+([-\d.]+)\s+([-\d.]+)\s*", line)
            if found:
                origins.append((float(found.group(2)), float(found.group(3))))
    return origins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("image")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--spares", help="spares.txt of the level, whose clusters are marked")
    args = parser.parse_args()

    # Load the layout with every layer shown and fit it to the picture
    view = klay.LayoutView()
    view.load_layout(args.gds, True)
    view.max_hier()

    # Mark the spare clusters on a layer of their own, drawn last
    if args.spares:
        origins = spare_origins(args.spares)
        if not origins:
            raise SystemExit(f"gds_image: no spare clusters listed in {args.spares}")
        cellview = view.cellview(0)
        layout = cellview.layout()
        layer = layout.layer(*MARK_LAYER)
        shapes = cellview.cell.shapes(layer)
        for x, y in origins:
            outer = kdb.DBox(x - MARK_SIDE / 2 + 1.7, y - MARK_SIDE / 2 + 0.27, x + MARK_SIDE / 2 + 1.7,
                             y + MARK_SIDE / 2 + 0.27)
            inner = outer.enlarged(-0.6, -0.6)
            shapes.insert(kdb.Region(outer.to_itype(layout.dbu)) - kdb.Region(inner.to_itype(layout.dbu)))
        marks = klay.LayerPropertiesNode()
        marks.source = f"{MARK_LAYER[0]}/{MARK_LAYER[1]}@1"
        marks.fill_color = 0xFF00FF
        marks.frame_color = 0xFF00FF
        marks.dither_pattern = 0
        marks.width = 2
        view.insert_layer(view.end_layers(), marks)
        print(f"gds_image: marked {len(origins)} spare clusters")

    view.zoom_fit()
    box = view.box()
    height = max(1, int(args.width * box.height() / max(box.width(), 1e-9)))
    view.save_image(args.image, args.width, height)
    print(f"gds_image: wrote {args.image} ({args.width} x {height})")


if __name__ == "__main__":
    main()
