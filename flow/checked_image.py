"""Layout picture of the checked top with the used spares and the rerouted wiring"""

import argparse
import sys

import klayout.db as kdb
import klayout.lay as klay

import os

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gds_image import spare_origins  # noqa: E402

# Marks on layers of their own, drawn last: every spare cluster as a square, the used spares as filled boxes and
# the rerouted wires grown so that they show at the picture's scale
CLUSTER_SIDE = 5.0
USED_SIDE = 2.0
WIRE_GROWTH = 0.25
LAYERS = {"clusters": ((10000, 0), 0xFF00FF), "used": ((10001, 0), 0xFFFFFF), "wires": ((10002, 0), 0xFF2020)}
ZOOM_MARGIN = 8.0


def add_marks(view, name, region):
    cellview = view.cellview(0)
    layout = cellview.layout()
    (number, datatype), colour = LAYERS[name]
    cellview.cell.shapes(layout.layer(number, datatype)).insert(region)
    marks = klay.LayerPropertiesNode()
    marks.source = f"{number}/{datatype}@1"
    marks.fill_color = colour
    marks.frame_color = colour
    marks.dither_pattern = 0
    marks.width = 2
    view.insert_layer(view.end_layers(), marks)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("image")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--spares", required=True, help="spares.txt of the top")
    parser.add_argument("--used", required=True, help="spares_used.txt of the patch")
    parser.add_argument("--wires", required=True, help="new shapes of the rerouted nets (metal_eco_compare.py)")
    parser.add_argument("--zoom", help="a second picture of the changed area alone")
    args = parser.parse_args()

    # Load the layout with every layer shown
    view = klay.LayoutView()
    view.load_layout(args.gds, True)
    view.max_hier()
    layout = view.cellview(0).layout()

    # Mark the clusters
    origins = spare_origins(args.spares)
    if not origins:
        raise SystemExit(f"checked_image: no spare clusters listed in {args.spares}")
    clusters = kdb.Region()
    for x, y in origins:
        outer = kdb.DBox(x - CLUSTER_SIDE / 2 + 1.7, y - CLUSTER_SIDE / 2 + 0.27, x + CLUSTER_SIDE / 2 + 1.7,
                         y + CLUSTER_SIDE / 2 + 0.27)
        clusters += kdb.Region(outer.to_itype(layout.dbu)) - kdb.Region(outer.enlarged(-0.6, -0.6).to_itype(layout.dbu))
    add_marks(view, "clusters", clusters)

    # Mark the used spares
    used = kdb.Region()
    with open(args.used) as handle:
        rows = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    if not rows:
        raise SystemExit(f"checked_image: no used spare in {args.used}")
    for row in rows:
        x, y = float(row[2]), float(row[3])
        used += kdb.Region(kdb.DBox(x - USED_SIDE / 2, y - USED_SIDE / 2, x + USED_SIDE / 2,
                                    y + USED_SIDE / 2).to_itype(layout.dbu))
    add_marks(view, "used", used)

    # Mark the rerouted wires
    wires = kdb.Region()
    with open(args.wires) as handle:
        boxes = [line.split() for line in handle if line.strip()]
    if not boxes:
        raise SystemExit(f"checked_image: no rerouted wire in {args.wires}")
    for _, x0, y0, x1, y1 in boxes:
        wires += kdb.Region(kdb.DBox(float(x0), float(y0), float(x1), float(y1)).enlarged(WIRE_GROWTH, WIRE_GROWTH)
                            .to_itype(layout.dbu))
    add_marks(view, "wires", wires.merged())
    print(f"checked_image: marked {len(origins)} clusters, {len(rows)} used spares and {len(boxes)} wire shapes")

    view.zoom_fit()
    box = view.box()
    height = max(1, int(args.width * box.height() / max(box.width(), 1e-9)))
    view.save_image(args.image, args.width, height)
    print(f"checked_image: wrote {args.image} ({args.width} x {height})")

    # Zoom to the used spares and the rerouted wires
    if args.zoom:
        area = (used + wires).bbox().to_dtype(layout.dbu).enlarged(ZOOM_MARGIN, ZOOM_MARGIN)
        view.zoom_box(area)
        box = view.box()
        height = max(1, int(args.width * box.height() / max(box.width(), 1e-9)))
        view.save_image(args.zoom, args.width, height)
        print(f"checked_image: wrote {args.zoom} ({args.width} x {height}) of {area}")


if __name__ == "__main__":
    main()
