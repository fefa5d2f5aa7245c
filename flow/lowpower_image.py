"""Layout picture of a routed lowpower level from its GDS, with the clock gates of the lowpower state marked

The gates' places come from the level's final DEF. A gate in front of an SRAM's clock (an SRAM wrapper's u_gate) is
marked as a hollow white square, a register gate that the lowpower state adds as a filled yellow box; the spare
clusters keep their magenta squares. A level with no lowpower gate in its DEF stops the script.
"""

import argparse
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gds_image import spare_origins  # noqa: E402

SRAM_GATE = re.compile(r"(^|\.)u_gate\.u_icg$")
# Register gates of the lowpower state (eco/dar_lowpower.patch)
REGISTER_GATE = re.compile(r"(u_load_gate|u_lru_gate|u_context_gate|u_ar_main_gate|u_ar_skid_gate|u_heap_gate|"
                           r"u_lookups_gate|u_fetches_gate|u_retries_gate|u_misses_gate|u_slot_gate)\.u_icg$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(ICG\w+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
LAYERS = {"spares": ((10000, 0), 0xFF00FF), "sram_gates": ((10003, 0), 0xFFFFFF),
          "register_gates": ((10004, 0), 0xFFFF00)}
SPARE_SIDE = 5.0
GATE_SIDE = 4.0


def gates(def_path):
    """(name, x, y) in um of every clock gate cell in the DEF's components"""
    found = []
    units = 1000.0
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = COMPONENT.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                found.append((name, int(match.group(3)) / units, int(match.group(4)) / units))
    return found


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


def square(layout, x, y, side, hollow):
    box = kdb.DBox(x - side / 2, y - side / 2, x + side / 2, y + side / 2)
    region = kdb.Region(box.to_itype(layout.dbu))
    if hollow:
        region -= kdb.Region(box.enlarged(-0.6, -0.6).to_itype(layout.dbu))
    return region


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--spares", help="spares.txt of the level, whose clusters are marked")
    args = parser.parse_args()

    view = klay.LayoutView()
    view.load_layout(args.gds, True)
    view.max_hier()
    layout = view.cellview(0).layout()

    if args.spares:
        origins = spare_origins(args.spares)
        if not origins:
            raise SystemExit(f"lowpower_image: no spare clusters listed in {args.spares}")
        region = kdb.Region()
        for x, y in origins:
            region += square(layout, x + 1.7, y + 0.27, SPARE_SIDE, True)
        add_marks(view, "spares", region)

    all_gates = gates(args.def_file)
    sram = [(x, y) for name, x, y in all_gates if SRAM_GATE.search(name)]
    registers = [(x, y) for name, x, y in all_gates if REGISTER_GATE.search(name)]
    if not sram and not registers:
        raise SystemExit(f"lowpower_image: no lowpower clock gate among the {len(all_gates)} gates in {args.def_file}")
    for kind, places, hollow in (("sram_gates", sram, True), ("register_gates", registers, False)):
        if places:
            region = kdb.Region()
            for x, y in places:
                region += square(layout, x, y, GATE_SIDE if hollow else GATE_SIDE / 2, hollow)
            add_marks(view, kind, region)
    print(f"lowpower_image: marked {len(sram)} SRAM clock gates and {len(registers)} register gates "
          f"of {len(all_gates)} clock gates")

    view.zoom_fit()
    box = view.box()
    height = max(1, int(args.width * box.height() / max(box.width(), 1e-9)))
    view.save_image(args.image, args.width, height)
    print(f"lowpower_image: wrote {args.image} ({args.width} x {height})")


if __name__ == "__main__":
    main()
