# Layout picture of a placed or routed level
import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

# Colour, fill and frame width of each kind, in drawing order from the top
styles = {
    "label": (0x000000, 1, 1, ""),
    "zoom": (0x000000, 1, 2, ""),
    "die": (0x000000, 1, 1, ""),
    "slice": (0x206020, 1, 2, "slice outline"),
    "top clock": (0xd00000, 0, 2, "top clock buffers"),
    "top spare": (0x10a010, 0, 2, "top spare cells"),
    "top pin": (0x500070, 0, 1, "top pins"),
    "slice pin": (0x9040c0, 0, 1, "slice pins"),
    "slice clock": (0xf08080, 0, 1, "slice clock buffers and gates"),
    "slice spare": (0x40c040, 0, 1, "slice spare cells"),
    "sram 64x256": (0x2850a0, 0, 1, "fakeram7_64x256"),
    "sram 64x21": (0x20a0c0, 0, 1, "fakeram7_64x21"),
    "slice cell": (0x808080, 0, 1, "slice cells"),
    "top cell": (0xc07020, 0, 1, "top cells"),
    "top area": (0xf6ecd0, 0, 1, "band, channels and strips"),
}

legend_order = ("top area", "top cell", "top clock", "top spare", "top pin", "slice", "sram 64x256",
                "sram 64x21", "slice cell", "slice clock", "slice spare", "slice pin")

# DEF orientations as quarter turns after an optional mirror about the x axis
orientations = {
    "N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
    "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True),
}

# Leave out physical-only cells, and tell clock cells by the names that the clock scripts give them
physical_masters = ("FILLER", "TAPCELL", "DECAP")
clock_names = re.compile(r"^(clk|delaybuf)")


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        with open(lef) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["END"] and words[1:2] == [name]:
                    name = None
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    print(f"picture: reading {path}")
    design = {"components": [], "pins": []}
    section = None
    statement = []
    done = set()
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue

            # Take the header lines
            if section is None:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    design["die"] = db.Box(min(xs), min(ys), max(xs), max(ys))
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                continue
            if words[0] == "END":
                done.add(section)
                section = None
                if done == {"COMPONENTS", "PINS"}:
                    break
                continue

            # Collect one statement, then keep its name, master and placement
            statement += words
            if statement[-1] != ";":
                continue
            for index, word in enumerate(statement):
                if word in ("PLACED", "FIXED", "COVER"):
                    x, y, orient = int(statement[index + 2]), int(statement[index + 3]), statement[index + 5]
                    if section == "COMPONENTS":
                        design["components"].append((statement[1], statement[2], x, y, orient))
                    elif "SPECIAL" not in statement:
                        design["pins"].append((statement[1], x, y))
                    break
            statement = []
    print(f"picture: {design['name']}, {len(design['components'])} components, {len(design['pins'])} signal pins")
    return design


def cell_kind(name, master, level):
    if master.startswith("fakeram7_64x256"):
        return "sram 64x256"
    if master.startswith("fakeram7_64x21"):
        return "sram 64x21"
    if clock_names.match(name) or master.startswith("ICG"):
        return f"{level} clock"
    if name.startswith("spare"):
        return f"{level} spare"
    return f"{level} cell"


def placed_box(x, y, orient, size, dbu_per_micron):
    width, height = (round(value * dbu_per_micron) for value in size)
    if orientations[orient][0] % 2:
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def fill_cell(cell, design, level, sizes, block_names, layers, counts):
    units = design["units"]
    missing = set()
    blocks = []
    for name, master, x, y, orient in design["components"]:
        if master.startswith(physical_masters):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        box = placed_box(x, y, orient, sizes[master], units)
        if master in block_names:
            blocks.append((name, master, box, orient))
            continue
        kind = cell_kind(name, master, level)
        cell.shapes(layers[kind]).insert(box)
        counts[kind] = counts.get(kind, 0) + 1
    if missing:
        raise SystemExit(f"picture: no size for {', '.join(sorted(missing))}")

    # Mark the pins with squares of a micron
    half = units // 2
    for name, x, y in design["pins"]:
        cell.shapes(layers[f"{level} pin"]).insert(db.Box(x - half, y - half, x + half, y + half))
    counts[f"{level} pin"] = counts.get(f"{level} pin", 0) + len(design["pins"])
    return blocks


def add_text(cell, layer, text, x, y):
    label = db.Text(text, db.Trans(x, y))
    label.halign = db.HAlign.HAlignLeft
    label.valign = db.VAlign.VAlignCenter
    cell.shapes(layer).insert(label)


def render(layout, pictures, layers):
    # Give every kind its own colour on a white ground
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

    # Write each picture with its box fitted to the image
    for cell, target, scale, png_file in pictures:
        width = round(target.width() * layout.dbu * scale)
        height = round(target.height() * layout.dbu * scale)
        view.select_cell(cell.cell_index(), index)
        view.max_hier()
        view.save_image_with_options(png_file, width, height, 0, 2, 0, target.to_dtype(layout.dbu), False)
        print(f"picture: wrote {png_file}, {width} by {height} pixels")


def legend(cell, layers, counts, origin, scale_dbu):
    # Stack one swatch and one line of text per kind that has shapes
    x, y = origin
    step = round(18 / scale_dbu)
    swatch = round(12 / scale_dbu)
    for kind in legend_order:
        if not counts.get(kind):
            continue
        text = styles[kind][3]
        cell.shapes(layers[kind]).insert(db.Box(x, y - swatch // 2, x + swatch, y + swatch // 2))
        add_text(cell, layers["label"], text, x + 2 * swatch, y)
        y -= step
    return y


def full_picture(layout, level, die, slice_boxes, layers, counts, png_file):
    # Draw at least 2 pixels a micron and 1,200 pixels on the longer side
    microns = max(die.width(), die.height()) * layout.dbu
    scale = max(2.0, 1200 / microns)
    scale_dbu = scale * layout.dbu
    picture = layout.create_cell("full")
    picture.insert(db.CellInstArray(level.cell_index(), db.Trans()))

    # Name the blocks beside the die and put the legend after them
    margin = round(12 / scale_dbu)
    for name, box in slice_boxes:
        add_text(picture, layers["label"], name, die.right + margin, box.center().y)
    legend_x = die.right + margin + (round(70 / scale_dbu) if slice_boxes else 0)
    legend_bottom = legend(picture, layers, counts, (legend_x, die.top - margin), scale_dbu)
    target = db.Box(die.left - margin, min(die.bottom, legend_bottom) - margin,
                    legend_x + round(260 / scale_dbu), die.top + margin)
    return picture, target, scale, png_file


def small_picture(layout, level, die, slice_boxes, layers, counts, png_file):
    # Draw a column 640 pixels tall, or a wide level 640 pixels wide
    scale = 640 / ((die.height() if slice_boxes else max(die.width(), die.height())) * layout.dbu)
    scale_dbu = scale * layout.dbu
    picture = layout.create_cell("small")
    picture.insert(db.CellInstArray(level.cell_index(), db.Trans()))
    right = die.right
    margin = round(12 / scale_dbu)

    # Enlarge the two blocks nearest the middle with the band between them
    if slice_boxes:
        middle = die.center().y
        nearest = sorted(slice_boxes, key=lambda item: abs(item[1].center().y - middle))[:2]
        zoom = db.Box(die.left, min(box.bottom for _, box in nearest), die.right, max(box.top for _, box in nearest))
        picture.shapes(layers["zoom"]).insert(zoom)
        magnification = die.height() / zoom.height()
        enlarged = layout.create_cell("enlarged")
        for kind, layer in layers.items():
            if kind not in ("label", "zoom"):
                region = db.Region(level.begin_shapes_rec(layer)) & db.Region(zoom)
                enlarged.shapes(layer).insert(region)
        enlarged.shapes(layers["zoom"]).insert(zoom)
        left = die.right + 2 * margin
        placement = db.ICplxTrans(magnification, 0, False, left - zoom.left * magnification, die.bottom - zoom.bottom * magnification)
        picture.insert(db.CellInstArray(enlarged.cell_index(), placement))
        right = left + round(zoom.width() * magnification)
        for name, box in nearest:
            add_text(picture, layers["label"], name, right + margin, round(placement.trans(box.center()).y))
        right += round(70 / scale_dbu)

    # Put the legend at the right
    legend_bottom = legend(picture, layers, counts, (right + margin, die.top - margin), scale_dbu)
    target = db.Box(die.left - margin, min(die.bottom, legend_bottom) - margin,
                    right + margin + round(260 / scale_dbu), die.top + margin)
    return picture, target, scale, png_file


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--block", action="append", default=[], metavar="DEF",
                        help="DEF of a hard block, drawn inside each of its instances")
    parser.add_argument("--lef", action="append", default=[], help="abstract of a hard block")
    parser.add_argument("--small", help="smaller picture for the README")
    arguments = parser.parse_args()

    # Collect the cell, macro and block sizes
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [os.path.join(platform, name) for name in ("fakeram7_64x256.lef", "fakeram7_64x21.lef")]
    sizes = read_sizes(lefs)
    abstracts = read_sizes(arguments.lef)
    sizes.update(abstracts)

    # Read the level and the blocks that it holds
    design = read_def(arguments.def_file)
    block_designs = [read_def(block_file) for block_file in arguments.block]
    for block in block_designs:
        outline = block["die"]
        sizes.setdefault(block["name"], (outline.width() / block["units"], outline.height() / block["units"]))
    block_names = {block["name"] for block in block_designs} | set(abstracts)

    # Draw the level's own cells, macros and pins
    layout = db.Layout()
    layout.dbu = 1 / design["units"]
    layers = {kind: layout.layer(number + 1, 0) for number, kind in enumerate(styles)}
    counts = {}
    level = layout.create_cell(design["name"])
    die = design["die"]
    level.shapes(layers["die"]).insert(die)
    own_level = "top" if arguments.block else "slice"
    blocks = fill_cell(level, design, own_level, sizes, block_names, layers, counts)

    # Draw each block's contents once and place it at every instance
    contents = {}
    for block_file, block in zip(arguments.block, block_designs):
        if block["units"] != design["units"]:
            raise SystemExit(f"picture: {block_file} has other database units")
        cell = layout.create_cell(block["name"])
        fill_cell(cell, block, "slice", sizes, block_names, layers, counts)
        outline = block["die"]
        cell.shapes(layers["slice"]).insert(outline)
        if block["name"] in abstracts:
            expected = placed_box(outline.left, outline.bottom, "N", abstracts[block["name"]], design["units"])
            if expected != outline:
                raise SystemExit(f"picture: {block_file} outline {outline} differs from the abstract {expected}")
        contents[block["name"]] = (cell, block["die"])

    # Place the contents at every instance, turned as the instance is
    slice_boxes = []
    for name, master, box, orient in blocks:
        if master not in contents:
            raise SystemExit(f"picture: no DEF for block {master} of instance {name}")
        cell, block_die = contents[master]
        rotation, mirror = orientations[orient]
        turn = db.Trans(rotation, mirror, 0, 0)
        turned = block_die.transformed(turn)
        placement = db.Trans(box.left - turned.left, box.bottom - turned.bottom) * turn
        level.insert(db.CellInstArray(cell.cell_index(), placement))
        slice_boxes.append((name, box))
        print(f"picture: {name} at {box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f} {orient}")

    # Shade the top's area outside the blocks
    if slice_boxes:
        area = db.Region(die) - db.Region([box for _, box in slice_boxes])
        level.shapes(layers["top area"]).insert(area)
        counts["top area"] = 1
        counts["slice"] = len(slice_boxes)
    print("picture: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))

    # Write the full picture and the small one
    pictures = [full_picture(layout, level, die, slice_boxes, layers, counts, arguments.png_file)]
    if arguments.small:
        pictures.append(small_picture(layout, level, die, slice_boxes, layers, counts, arguments.small))
    render(layout, pictures, layers)


main()
