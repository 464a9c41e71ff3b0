"""GDS merge.

The LEF files go to the reader by their full paths, because the kit's .lyt names its LEF
relative to the DEF's folder and a DEF read without the LEF of its vias loses them with a
warning only. The kit ships no GDS for its fakeram and fakeregfile macros, so these become cells
that hold only their LEF outline, without the LEF's obstructions, which cover every pin.
"""

import argparse
import collections
import os
import re
import shlex
import subprocess
import sys
import time

try:
    import klayout.db as db
except ImportError:  # inside the KLayout application
    import pya as db

STARTED = time.time()
ERRORS = []


def say(message):
    print(f"gds: {message}", flush=True)


def fail(message):
    ERRORS.append(message)
    print(f"gds: ERROR {message}", flush=True)


def arguments():
    parser = argparse.ArgumentParser(description="Stream the final DEF to GDS with the cells' GDS merged in.")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF")
    parser.add_argument("--out", required=True, help="the GDS to write")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.tcl"),
                        help="the flow's settings.tcl, for the LEF files (default: beside this script)")
    parser.add_argument("--tech-lef", help="the technology LEF, in place of settings.tcl's")
    parser.add_argument("--lef", action="append", default=[], help="a cell or macro LEF, in place of settings.tcl's (repeat)")
    parser.add_argument("--gds", action="append", default=[], help="a GDS of cells (repeat); default the kit's three libraries")
    parser.add_argument("--lyt", help="the KLayout technology with the layer map; default the kit's")
    parser.add_argument("--allow-empty", default="fake.*", help="cells that may lack GDS (regular expression, whole name)")
    parser.add_argument("--top", help="the top cell; default the DEF's DESIGN")
    if "args" in globals():  # klayout -rd args="..."
        return parser.parse_args(shlex.split(globals()["args"]))
    return parser.parse_args()


def tcl_settings(path, names):
    """{name: list} of settings.tcl's variables, read by Tcl itself (tkinter's, else tclsh)."""
    try:
        import tkinter
    except ImportError:
        tkinter = None
    if tkinter:
        tcl = tkinter.Tcl()
        tcl.eval(f"source {{{path}}}")
        return {name: list(tcl.splitlist(tcl.eval(f"set {name}"))) for name in names}
    script = f"source {{{path}}}\n" + "".join(f"puts [join [concat {name} ${name}] \\t]\n" for name in names)
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise SystemExit(f"gds: cannot read {path} without tkinter or tclsh ({error}); give --tech-lef and --lef")
    return {words[0]: words[1:] for words in (line.split("\t") for line in result.stdout.splitlines())}


def inputs(options):
    """(tech LEF, other LEFs, cell GDS, lyt), every one checked to exist."""
    if "FLOW_HOME" not in os.environ:
        raise SystemExit("gds: FLOW_HOME is not set")
    settings = tcl_settings(options.settings, ["platform_dir", "tech_lef", "cell_lefs", "macro_cells"])
    platform = settings["platform_dir"][0]
    tech_lef = options.tech_lef or settings["tech_lef"][0]
    lefs = options.lef or settings["cell_lefs"] + [f"{platform}/lef/{macro}.lef" for macro in settings["macro_cells"]]
    gds = options.gds or [f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("L", "R", "SL")]
    lyt = options.lyt or f"{platform}/KLayout/asap7.lyt"
    for path in [options.def_file, tech_lef, *lefs, *gds, lyt]:
        if not os.path.isfile(path):
            raise SystemExit(f"gds: no file {path}")
    return os.path.abspath(tech_lef), [os.path.abspath(path) for path in lefs], [os.path.abspath(path) for path in gds], os.path.abspath(lyt)


def layer_map(config):
    """{layer name: (layer, datatype)} of the reader's map, as the .lyt gives it."""
    named = {}
    for line in config.layer_map.to_string().splitlines():
        match = re.fullmatch(r"\s*'?([^':]+?)\s*:\s*(\d+)/(\d+)'?\s*", line)
        if match:
            named[match[1]] = (int(match[2]), int(match[3]))
    return named


def def_sections(path):
    """The DEF's text of VIAS, PINS, SPECIALNETS and NETS, and its DESIGN name."""
    with open(path) as file:
        text = file.read()
    sections = {}
    for name in ("VIAS", "PINS", "SPECIALNETS", "NETS"):
        start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
        if start:
            end = text.index(f"\nEND {name}", start.end())
            sections[name] = text[start.end():end]
        else:
            sections[name] = ""
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    return sections, design[1] if design else None


def lef_vias(paths):
    """({via: cut layers}, cut layers) of the LEF files."""
    vias, cuts = {}, set()
    for path in paths:
        with open(path) as file:
            text = re.sub(r"#.*", "", file.read())
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            if re.search(r"\bTYPE\s+CUT\b", body):
                cuts.add(name)
        for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            layers = re.findall(r"\bLAYER\s+(\S+)\s*;", body) + " ".join(re.findall(r"\bLAYERS\s+([^;]+);", body)).split()
            vias[name] = set(layers)
    return {name: layers & cuts for name, layers in vias.items()}, cuts


def def_vias(section, cuts):
    """{via: cut layers} of the DEF's VIAS."""
    vias = {}
    for entry in re.split(r"(?:^|\n)\s*-\s+", section)[1:]:
        name = entry.split()[0]
        layers = " ".join(re.findall(r"\+\s*LAYERS\s+([^+;]+)", entry)).split()
        layers += re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", entry)
        vias[name] = set(layers) & cuts
    return vias


ROUTE_WORDS = {"NEW", "RECT", "VIRTUAL", "MASK", "DO", "BY", "STEP"}


def via_uses(text, known):
    """{via: placements} in routing text, and the names that follow a point but are no via."""
    used, unknown = collections.Counter(), collections.Counter()
    for match in re.finditer(r"\)\s+(?:MASK\s+\d+\s+)?([A-Za-z_][^\s;()]*)(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?", text):
        name = match[1]
        if name in ROUTE_WORDS:
            continue
        count = int(match[2]) * int(match[3]) if match[2] else 1
        (used if name in known else unknown)[name] += count
    return used, unknown


def def_pins(section):
    """[(pin, [layer of each shape])] of the DEF's PINS."""
    pins = []
    for entry in re.split(r"(?:^|\n)\s*-\s+", section)[1:]:
        name = entry.split()[0]
        layers = re.findall(r"\+\s*(?:LAYER|POLYGON)\s+(\S+)", entry)
        pins.append((name.replace("\\", ""), layers))
    return pins


def placements(layout, top):
    """{cell index: how often the cell stands in the top's tree}."""
    count = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        times = count.get(index, 0)
        if not times:
            continue
        for instance in layout.cell(index).each_inst():
            size = instance.na * instance.nb if instance.is_regular_array() else 1
            count[instance.cell_index] += times * size
    return count


def flat_counts(layout, top):
    """{(layer, datatype): shapes in the whole tree}."""
    times = placements(layout, top)
    counts = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for cell_index, n in times.items():
            size = layout.cell(cell_index).shapes(index).size()
            if size:
                counts[(info.layer, info.datatype)] += size * n
    return counts


def same_drawing(cell, source):
    """The layers on which a cell differs from its library's."""
    layout, library = cell.layout(), source.layout()
    differ = []
    infos = {(info.layer, info.datatype) for info in list(library.layer_infos()) + list(layout.layer_infos())}
    for key in sorted(infos):
        here = db.Region(cell.begin_shapes_rec(layout.layer(*key))) if layout.find_layer(*key) is not None else db.Region()
        there = db.Region(source.begin_shapes_rec(library.layer(*key))) if library.find_layer(*key) is not None else db.Region()
        if not (here ^ there).is_empty():
            differ.append(f"{key[0]}/{key[1]}")
    return differ


def find_layer(layout, name):
    """The index of a layer by its name or by the map's number for the name."""
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == name or LAYER_MAP.get(name) == (info.layer, info.datatype):
            return index
    return None


def lef_outlines(lefs, names, options, outline_layer):
    """{macro: outline box} for the named macros, from the LEF files that define them."""
    boxes = {}
    for path in lefs:
        with open(path) as file:
            text = file.read()
        wanted = [name for name in names if re.search(rf"^\s*MACRO\s+{re.escape(name)}\s*$", text, re.M)]
        if not wanted:
            continue
        layout = db.Layout()
        layout.read(path, options)
        index = find_layer(layout, outline_layer)
        for name in wanted:
            cell = layout.cell(name)
            shapes = [shape.box for shape in cell.shapes(index).each()] if cell and index is not None else []
            if len(shapes) == 1:
                boxes[name] = shapes[0]
    return boxes


def give_up(out):
    """End on the errors, and take away an earlier run's GDS, which no longer stands for the DEF."""
    if os.path.exists(out):
        os.remove(out)
        say(f"removed the earlier {out}")
    say(f"failed with {len(ERRORS)} errors; nothing written")
    return 1


LAYER_MAP = {}


def main():
    options = arguments()
    tech_lef, lefs, gds_files, lyt = inputs(options)
    say(f"DEF {options.def_file}")
    say(f"LEF {tech_lef} and {len(lefs)} more: {' '.join(os.path.basename(path) for path in lefs)}")
    say(f"cell GDS {' '.join(os.path.basename(path) for path in gds_files)}")

    # The kit's reader options and layer map, with the LEF files by full path
    technology = db.Technology()
    technology.load(lyt)
    load = technology.load_layout_options
    config = load.lefdef_config
    LAYER_MAP.update(layer_map(config))
    pin_suffix, label_suffix = config.pins_suffix, config.labels_suffix
    say(f"layer map of {lyt}: {len(LAYER_MAP)} layers; pins on *{pin_suffix}, labels on *{label_suffix}")
    config.lef_files = [tech_lef, *lefs]
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    # Placement blockages and regions are no mask layers, and the map gives them no number
    config.produce_placement_blockages = False
    config.produce_regions = False
    libraries = []
    library_cells = {}
    for path in gds_files:
        library = db.Layout()
        library.read(path)
        if abs(library.dbu - config.dbu) > 1e-12:
            fail(f"{path} has a unit of {library.dbu} um, the map's reader {config.dbu} um")
        libraries.append(library)
        for cell in library.each_cell():
            library_cells.setdefault(cell.name, cell)
    say(f"cell GDS hold {len(library_cells)} cells")
    config.macro_layouts = libraries
    load.lefdef_config = config
    config = load.lefdef_config  # the assignment copies, and the old object is gone

    # Read the DEF
    layout = db.Layout()
    layout.read(options.def_file, load)
    say(f"read the DEF in {time.time() - STARTED:.1f} s")
    sections, design = def_sections(options.def_file)
    top_name = options.top or design
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        fail(f"the top cells are {tops}, not {top_name} alone")
    if not layout.has_cell(top_name):
        raise SystemExit(1)
    top = layout.cell(top_name)

    # Vias: those the DEF defines and places
    lef_defined, cuts = lef_vias([tech_lef, *lefs])
    if not cuts:
        fail("the LEF files define no cut layer: is the technology LEF among them?")
    defined = lef_defined | def_vias(sections["VIAS"], cuts)
    used, unknown = via_uses(sections["SPECIALNETS"] + sections["NETS"], defined)
    for name, count in sorted(unknown.items()):
        fail(f"the DEF places {count} of {name}, which no LEF or the DEF defines")
    prefix = config.via_cellname_prefix
    via_cells = {prefix + name for name in defined}

    # Cells: the library's, the allowed empty ones, and those missing
    allowed = re.compile(options.allow_empty)
    times = placements(layout, top)
    masters = [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.name not in via_cells]
    missing, empty = [], []
    for cell in masters:
        if cell.name in library_cells:
            if cell.is_ghost_cell() or cell.is_empty():
                fail(f"{cell.name} is in the cell GDS but came out empty")
            elif differ := same_drawing(cell, library_cells[cell.name]):
                fail(f"{cell.name} differs from its library's drawing on {', '.join(differ)}")
        elif allowed.fullmatch(cell.name):
            empty.append(cell)
        else:
            missing.append(cell.name)
    for name in missing:
        fail(f"no GDS for {name} ({times[layout.cell(name).cell_index()]} placed), and it is not allowed empty")
    outline_layer = config.cell_outline_layer
    outline_options = technology.load_layout_options
    outline_config = outline_options.lefdef_config
    outline_config.lef_files = []
    outline_config.read_lef_with_def = False
    outline_config.macro_resolution_mode = 1  # the LEF's own geometry
    outline_options.lefdef_config = outline_config
    outlines = lef_outlines(lefs, [cell.name for cell in empty], outline_options, outline_layer)
    outline_index = layout.layer(db.LayerInfo(*LAYER_MAP[outline_layer], outline_layer))
    for cell in empty:
        if cell.name not in outlines:
            fail(f"{cell.name} has no outline in the LEF files")
            continue
        cell.clear()
        cell.ghost_cell = False
        cell.shapes(outline_index).insert(outlines[cell.name])
        say(f"{cell.name}: no GDS, allowed empty: its LEF outline {outlines[cell.name].to_dtype(layout.dbu)} um "
            f"on {outline_layer} {LAYER_MAP[outline_layer][0]}/{LAYER_MAP[outline_layer][1]}, {times[cell.cell_index()]} placed")
    library_placed = sum(times[cell.cell_index()] for cell in masters if cell.name in library_cells)
    say(f"cells: {len(masters) - len(empty) - len(missing)} from the cell GDS ({library_placed} placed), "
        f"{len(empty)} allowed empty ({', '.join(sorted(cell.name for cell in empty)) or 'none'}), {len(missing)} missing")

    # Vias in the GDS against the DEF
    gds_vias = collections.Counter()
    for cell in layout.each_cell():
        if cell.name in via_cells:
            gds_vias[cell.name[len(prefix):]] = times[cell.cell_index()]
    short = {name: (count, gds_vias.get(name, 0)) for name, count in used.items() if gds_vias.get(name, 0) != count}
    for name, (count, found) in sorted(short.items()):
        fail(f"via {name}: the DEF places {count}, the GDS {found}")
    counts = flat_counts(layout, top)
    via_shapes = collections.Counter()
    for cell in layout.each_cell():
        if cell.name in via_cells and times[cell.cell_index()]:
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                via_shapes[(info.layer, info.datatype)] += cell.shapes(index).size() * times[cell.cell_index()]
    needed_cuts = sorted({cut for name in used for cut in defined.get(name, ())})
    cut_report = []
    for cut in needed_cuts:
        key = LAYER_MAP.get(cut)
        if key is None:
            fail(f"cut layer {cut} is not in the layer map")
            continue
        cut_report.append(f"{cut} {key[0]}/{key[1]} {via_shapes[key]}")
        if not via_shapes[key]:
            fail(f"cut layer {cut} ({key[0]}/{key[1]}) has no via shapes in the GDS")
    say(f"vias: {sum(used.values())} placed by the DEF in {len(used)} kinds, {sum(gds_vias[name] for name in used)} in the GDS; "
        f"cuts by layer: {', '.join(cut_report) or 'none'}")
    if not used:
        fail("the DEF places no via")

    # Pins and labels in the top cell, on the map's pin and label layers
    texts = collections.defaultdict(list)
    pin_shapes = {}
    label_keys = {key for name, key in LAYER_MAP.items() if name.endswith(label_suffix)}
    pin_keys = {key for name, key in LAYER_MAP.items() if name.endswith(pin_suffix)}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        for shape in top.shapes(index).each(db.Shapes.STexts):
            texts[shape.text_string].append((key, shape.text_pos))
            if key not in label_keys:
                fail(f"label {shape.text_string} is on {key[0]}/{key[1]}, no label layer of the map")
        if key in pin_keys and not top.shapes(index).is_empty():
            pin_shapes[key] = db.Region(top.shapes(index))
    pins = def_pins(sections["PINS"])
    labelled, shapes_expected = 0, 0
    for name, layers in pins:
        shapes_expected += len(layers)
        good = True
        for metal in sorted(set(layers)):
            pin_key, label_key = LAYER_MAP.get(metal + pin_suffix), LAYER_MAP.get(metal + label_suffix)
            if pin_key is None or label_key is None:
                fail(f"pin {name}: the map has no {metal}{pin_suffix} or {metal}{label_suffix}")
                good = False
                continue
            region = pin_shapes.get(pin_key, db.Region())
            spots = [point for key, point in texts.get(name, []) if key == label_key]
            if not any(region.interacting(db.Region(db.Box(point, point).enlarged(1, 1))).count() for point in spots):
                fail(f"pin {name}: no label on {metal}{label_suffix} {label_key[0]}/{label_key[1]} inside a shape on "
                     f"{metal}{pin_suffix} {pin_key[0]}/{pin_key[1]}")
                good = False
        labelled += good
    found_pin_shapes = sum(region.count() for region in pin_shapes.values())
    if found_pin_shapes != shapes_expected:
        fail(f"the DEF's pins have {shapes_expected} shapes, the top cell {found_pin_shapes} on pin layers")
    say(f"pins: {labelled} of {len(pins)} labelled on their pin shapes; {found_pin_shapes} pin shapes of {shapes_expected}; "
        f"pin layers {', '.join(f'{key[0]}/{key[1]}' for key in sorted(pin_shapes))}, "
        f"label layers {', '.join(sorted({f'{key[0]}/{key[1]}' for spots in texts.values() for key, _ in spots}))}")

    # Layers: the map's or the cells' own
    own = {(info.layer, info.datatype) for library in libraries for info in library.layer_infos()}
    names = {key: name for name, key in LAYER_MAP.items()}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if counts[key] and key not in names and key not in own:
            fail(f"layer {info} is neither in the map nor in the cell GDS")
    say("layers: " + ", ".join(f"{key[0]}/{key[1]} {names.get(key, '')} {counts[key]}".replace("  ", " ")
                               for key in sorted(counts) if counts[key]))

    if top.bbox().empty() or not any(top.shapes(index).size() for index in layout.layer_indexes()):
        fail(f"the top cell {top_name} holds no shapes")

    if ERRORS:
        return give_up(options.out)

    # Write the top's tree alone, without timestamps, so that the same input gives the same file
    save = technology.save_layout_options
    save.format = "GDS2"
    save.write_context_info = False
    save.gds2_write_timestamps = False
    save.clear_cells()
    save.add_cell(top.cell_index())
    folder = os.path.dirname(os.path.abspath(options.out))
    os.makedirs(folder, exist_ok=True)
    partial = options.out + ".partial"
    layout.write(partial, save)

    # Read it back and count again
    written = db.Layout()
    written.read(partial)
    back_tops = [cell.name for cell in written.top_cells()]
    back_counts = flat_counts(written, written.cell(top_name)) if written.has_cell(top_name) else {}
    if back_tops != [top_name]:
        fail(f"the written file's top cells are {back_tops}")
    tree = sum(1 for n in times.values() if n)
    if written.cells() != tree:
        fail(f"the written file holds {written.cells()} cells, the top's tree {tree}")
    if {key: n for key, n in back_counts.items() if n} != {key: n for key, n in counts.items() if n}:
        fail("the written file's shapes differ from the streamed layout's")
    if ERRORS:
        os.remove(partial)
        return give_up(options.out)
    os.replace(partial, options.out)
    size = os.path.getsize(options.out)
    say(f"wrote {options.out}: {size / 1e6:.1f} MB, {written.cells()} cells, in {time.time() - STARTED:.1f} s")
    return 0


if __name__ == "__main__" or "args" in globals():
    sys.exit(main())
