"""Picture of the ECO's layout, with the ECO's cells marked in red."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

MARK_LAYER = (1000, 0)
BOUNDARY_LAYER = (100, 0)
OUTLINE_LAYER = (235, 0)


def say(message):
    print(f"eco picture: {message}", flush=True)


# Places of the ECO's cells in the DEF, in microns
def eco_cells(def_path, patterns):
    cells = []
    units = None
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = float(found.group(1))
                continue
            match = pattern.match(line)
            if match and any(re.match(name, match.group(1)) for name in patterns):
                cells.append((match.group(1), int(match.group(3)) / units, int(match.group(4)) / units))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--zoom-out", help="a second picture of the area around the sequencer")
    parser.add_argument("--cells", action="append", default=[r"eco1_", r"u_sequencer\.neighbor_left"],
                        help="regular expression of a marked cell's name (repeat)")
    args = parser.parse_args()

    cells = eco_cells(args.def_path, args.cells)
    if not cells:
        say(f"FAIL, no ECO cell in {args.def_path}")
        return 1
    say(f"{len(cells)} ECO cells in {args.def_path}")

    # Load the layout and draw a ring of 1.5 um around each new cell on a layer of its own
    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    marks = layout.layer(*MARK_LAYER)
    dbu = layout.dbu
    for name, x, y in cells:
        box = db.Box(int((x - 1.5) / dbu), int((y - 1.5) / dbu), int((x + 2.5) / dbu), int((y + 2.0) / dbu))
        top.shapes(marks).insert(db.Polygon(box).sized(0))

    # Show the cell and macro outlines and the marks, and nothing else
    view.add_missing_layers()
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        source = properties.source_layer, properties.source_datatype
        if source == MARK_LAYER:
            properties.fill_color = 0xff0000
            properties.frame_color = 0xff0000
            properties.dither_pattern = 0
        elif source == BOUNDARY_LAYER:
            properties.fill_color = 0xc8d2dc
            properties.frame_color = 0xa0aab4
            properties.dither_pattern = 0
        elif source == OUTLINE_LAYER:
            properties.frame_color = 0x303030
            properties.dither_pattern = 1
        else:
            properties.visible = False
        view.set_layer_properties(iterator, properties)
        iterator.next()
    view.set_config("background-color", "#ffffff")
    view.max_hier()

    # Whole block, then the sequencer's corner
    view.zoom_box(top.dbbox())
    view.save_image(args.out, 1080, 684)
    say(f"wrote {args.out}")
    if args.zoom_out:
        view.zoom_box(db.DBox(125, 75, 195, 110))
        view.save_image(args.zoom_out, 1120, 560)
        say(f"wrote {args.zoom_out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
