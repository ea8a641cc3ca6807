# Band pictures of a metal-only revision against the one it changes
import argparse
import os
import time

import klayout.db as db
import klayout.lay as lay

# Colour, fill and frame width of each kind, in drawing order from the top
styles = {
    "label": (0x000000, 0, 1, ""),
    "changed via": (0x000000, 0, 1, "changed net, via cut"),
    "changed M7": (0x008c9c, 0, 1, "changed net, M7"),
    "changed M6": (0xe08800, 0, 1, "changed net, M6"),
    "changed M5": (0x9020b0, 0, 1, "changed net, M5"),
    "changed M4": (0x108a30, 0, 1, "changed net, M4"),
    "changed M3": (0xd02010, 0, 1, "changed net, M3"),
    "changed M2": (0x1040d0, 0, 1, "changed net, M2"),
    "held M5": (0xe2d0e8, 0, 1, "held net, M5"),
    "held M4": (0xcfe6cf, 0, 1, "held net, M4"),
    "held M3": (0xecd8bf, 0, 1, "held net, M3"),
    "held M2": (0xcad8ec, 0, 1, "held net, M2"),
    "cell": (0xc8c8c8, 1, 1, "cell outline"),
}

legend_order = ("changed M2", "changed M3", "changed M4", "changed M5", "changed M6", "changed M7",
                "changed via", "held M2", "held M3", "held M4", "held M5", "cell")

held_layers = ("M2", "M3", "M4", "M5")
changed_layers = ("M2", "M3", "M4", "M5", "M6", "M7")
cut_layers = ("V1", "V2", "V3", "V4", "V5", "V6")
physical_masters = ("FILLER", "TAPCELL", "DECAP")


def def_nets(path):
    # Keep each net's DEF statement, connections and wires, by name
    nets = {}
    name = None
    inside = False
    with open(path) as text:
        for line in text:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            words = line.strip()
            if name is None:
                name = words.split()[1]
                statement = []
            statement.append(words)
            if words.endswith(";"):
                nets[name.replace("\\", "")] = "\n".join(statement)
                name = None
    return nets


def changed_nets(arguments):
    # Take the stages' lists of routed nets when every one was written
    present = [path for path in arguments.routed if os.path.isfile(path)]
    if present and len(present) == len(arguments.routed):
        changed = set()
        for path in present:
            with open(path) as text:
                names = {line.strip().replace("\\", "") for line in text if line.strip()}
            print(f"eco picture: {len(names)} nets in {path}")
            changed |= names
        return changed, "the stages' routed-net lists"
    if present:
        raise SystemExit(f"eco picture: FAIL, {' '.join(present)} written but not "
                         f"{' '.join(sorted(set(arguments.routed) - set(present)))}")

    # Otherwise compare the two revisions' routing, net by net
    print("eco picture: no routed-net lists, comparing the wires of both revisions")
    before = def_nets(arguments.before_def)
    after = def_nets(arguments.after_def)
    changed = {name for name in before.keys() | after.keys() if before.get(name) != after.get(name)}
    print(f"eco picture: {len(before)} and {len(after)} nets, {len(changed)} with other wires")
    return changed, f"comparing the {arguments.names[0]} and {arguments.names[1]} wires"


def read_layout(path, lefs):
    # Read routing with net names and cell outlines only
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = lefs
    config.macro_resolution_mode = 1
    config.net_property_name = 1
    config.produce_special_routing = False
    config.produce_pins = False
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_labels = False
    config.produce_lef_labels = False
    config.produce_fills = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    options.warn_level = 0
    layout = db.Layout()
    layout.read(path, options)
    layers = {layout.get_info(index).name: index for index in layout.layer_indexes()}
    print(f"eco picture: read {path}")
    return layout, layers


def changed_box(layout, layers, changed):
    top = layout.top_cell()
    box = db.Box()
    found = set()
    for metal in changed_layers:
        for shape in top.shapes(layers[metal]).each():
            net = shape.property(1)
            if net in changed:
                box += shape.bbox()
                found.add(net)
    return box, found


def band_regions(layout, layers, changed, window, name):
    # Sort the wires in the window into held and changed nets
    top = layout.top_cell()
    regions = {kind: db.Region() for kind in styles}
    for metal in changed_layers:
        for shape in top.shapes(layers[metal]).each_touching(window):
            if shape.property(1) in changed:
                regions[f"changed {metal}"].insert(shape.polygon)
            elif metal in held_layers:
                regions[f"held {metal}"].insert(shape.polygon)

    # Keep the via cuts that touch a changed wire above or below
    metals = ("M1",) + changed_layers
    for below, cut in enumerate(cut_layers):
        cuts = db.Region(top.begin_shapes_rec_touching(layers[cut], window))
        cuts.merged_semantics = False
        wires = db.Region()
        for metal in metals[below:below + 2]:
            wires += regions.get(f"changed {metal}", db.Region())
        regions["changed via"] += cuts.interacting(wires)

    # Draw the outlines of logic cells and blocks as edges, since abutting boxes would merge
    outlines = top.begin_shapes_rec_touching(layers["OUTLINE"], window)
    for master in physical_masters:
        outlines.unselect_cells(f"{master}*")
    edges = db.Edges(outlines)
    edges.merged_semantics = False
    regions["cell"] = edges

    counts = {kind: region.count() for kind, region in regions.items() if region.count()}
    print(f"eco picture: {name}, " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))
    return regions, counts


def add_text(cell, layer, text, x, y):
    label = db.Text(text, db.Trans(x, y))
    label.halign = db.HAlign.HAlignLeft
    label.valign = db.VAlign.VAlignCenter
    cell.shapes(layer).insert(label)


def compose(regions, counts, window, rows, title, scale, dbu):
    layout = db.Layout()
    layout.dbu = dbu
    layers = {kind: layout.layer(number + 1, 0) for number, kind in enumerate(styles)}
    picture = layout.create_cell("picture")
    line = round(18 / (scale * dbu))
    add_text(picture, layers["label"], title, window.left, window.top + 2 * line)

    # Stack the window's parts in rows, left part on top
    step = -(-window.width() // rows)
    for row in range(rows):
        part = db.Box(window.left + row * step, window.bottom, min(window.right, window.left + (row + 1) * step), window.top)
        shift = db.Trans(-row * step, -row * (window.height() + 3 * line))
        for kind, region in regions.items():
            picture.shapes(layers[kind]).insert((region & db.Region(part)).transformed(shift))
        frame = part.transformed(shift)
        corners = [frame.p1, db.Point(frame.right, frame.bottom), frame.p2, db.Point(frame.left, frame.top), frame.p1]
        picture.shapes(layers["label"]).insert(db.Path(corners, 0))
        add_text(picture, layers["label"], f"x {part.left * dbu:.1f} to {part.right * dbu:.1f} um, "
                 f"y {part.bottom * dbu:.1f} to {part.top * dbu:.1f} um", frame.left, frame.top + line)
    bottom = frame.bottom

    # Put the legend and a 10 um scale bar at the right
    swatch = round(12 / (scale * dbu))
    x = window.left + step + 2 * line
    y = window.top
    for kind in legend_order:
        if not counts.get(kind):
            continue
        picture.shapes(layers[kind]).insert(db.Box(x, y - swatch // 2, x + swatch, y + swatch // 2))
        add_text(picture, layers["label"], styles[kind][3], x + 2 * swatch, y)
        y -= line
    y -= line
    bar = round(10 / dbu)
    picture.shapes(layers["label"]).insert(db.Box(x, y - swatch // 4, x + bar, y + swatch // 4))
    add_text(picture, layers["label"], "10 um", x + bar + swatch, y)
    target = db.Box(window.left - line, min(bottom, y - line) - line, x + round(240 / (scale * dbu)), window.top + 3 * line)
    return layout, layers, picture, target


def render(layout, layers, picture, target, scale, png_file):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("text-font", "0")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for kind, (colour, pattern, frame, _) in reversed(styles.items()):
        props = lay.LayerProperties()
        props.source = f"{layers[kind] + 1}/0@{index + 1}"
        props.frame_color = colour
        props.fill_color = colour
        props.dither_pattern = pattern
        props.width = frame
        view.insert_layer(view.end_layers(), props)
    width = round(target.width() * layout.dbu * scale)
    height = round(target.height() * layout.dbu * scale)
    view.select_cell(picture.cell_index(), index)
    view.max_hier()
    view.save_image_with_options(png_file, width, height, 0, 1, 0, target.to_dtype(layout.dbu), False)
    print(f"eco picture: wrote {png_file}, {width} by {height} pixels, {os.path.getsize(png_file) // 1024} kB")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before_def")
    parser.add_argument("after_def")
    parser.add_argument("before_png")
    parser.add_argument("after_png")
    parser.add_argument("--routed", action="append", default=[], metavar="FILE",
                        help="nets that a change stage routed, one a line")
    parser.add_argument("--lef", action="append", default=[], help="abstract of a hard block")
    parser.add_argument("--rows", type=int, default=2)
    parser.add_argument("--scale", type=float, default=13.5, help="pixels a micron")
    parser.add_argument("--max-kb", type=int, default=400, help="largest file size")
    parser.add_argument("--margin", type=float, default=1.5, help="microns around the changed wires")
    parser.add_argument("--names", nargs=2, default=["A0", "A1"], metavar=("BEFORE", "AFTER"),
                        help="revisions of the two layouts")
    arguments = parser.parse_args()
    start = time.time()

    changed, source = changed_nets(arguments)
    if not changed:
        raise SystemExit("eco picture: FAIL, no changed nets")

    # Read both revisions
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [os.path.join(platform, name) for name in ("fakeram7_64x256.lef", "fakeram7_64x21.lef")]
    lefs += arguments.lef
    revisions = [read_layout(path, lefs) for path in (arguments.before_def, arguments.after_def)]

    # Frame the changed wires of both revisions in one window inside the die
    window = db.Box()
    for (layout, layers), name in zip(revisions, arguments.names):
        box, found = changed_box(layout, layers, changed)
        print(f"eco picture: {name} has M2 to M7 wires of {len(found)} changed nets")
        window += box
    if window.empty():
        raise SystemExit("eco picture: FAIL, no wires of the changed nets")
    layout, layers = revisions[0]
    dbu = layout.dbu
    window = window.enlarged(round(arguments.margin / dbu)) & layout.top_cell().bbox(layers["OUTLINE"])
    print(f"eco picture: {len(changed)} changed nets from {source}, window {window.to_dtype(dbu)} um")

    # Sort each revision's wires in the window
    drawings = []
    for (layout, layers), name, when in zip(revisions, arguments.names, ("before", "after")):
        regions, counts = band_regions(layout, layers, changed, window, name)
        title = f"bluegill_rob revision {name}, {when}: {len(changed)} changed nets from {source}"
        drawings.append((regions, counts, title))

    # Draw both at one scale, smaller where a file would be too large to commit
    scale = arguments.scale
    while True:
        for (regions, counts, title), png_file in zip(drawings, (arguments.before_png, arguments.after_png)):
            render(*compose(regions, counts, window, arguments.rows, title, scale, dbu), scale, png_file)
        largest = max(os.path.getsize(png_file) for png_file in (arguments.before_png, arguments.after_png))
        if largest <= arguments.max_kb * 1024:
            break
        scale = round(scale * 0.9, 1)
        print(f"eco picture: over {arguments.max_kb} kB, drawing both again at {scale} pixels a micron")
    print(f"eco picture: done in {time.time() - start:.0f} s")


main()
