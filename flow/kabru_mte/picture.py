import argparse
import re
import sys
import time
from collections import deque
from pathlib import Path

import numpy
import klayout.db as db
import klayout.lay as lay

# COLOURS
BACKGROUND = (28, 28, 32)
DIE = (0, 0, 0)
DIE_FRAME = (110, 110, 120)
MACRO_FILL = (34, 40, 56)
MACRO_FRAME = (235, 235, 235)
PARTITION_FILL = (52, 40, 26)
PARTITION_FRAME = (255, 150, 40)
LABEL = (255, 255, 255)
ROUTED_CELLS = (200, 200, 200)
OTHER_CELLS = (120, 120, 120)

SIGNAL_LAYERS = {
    "M2": (60, 110, 255),
    "M3": (40, 200, 80),
    "M4": (255, 60, 60),
    "M5": (220, 80, 255),
    "M6": (40, 220, 230),
    "M7": (255, 210, 40),
}

UNITS = {
    "u_sc_link": (230, 60, 75),
    "u_region_map": (245, 130, 48),
    "u_meta_cache": (60, 180, 75),
    "u_tag_check": (255, 225, 25),
    "u_line_buffer": (0, 130, 200),
    "u_mc_link": (145, 60, 200),
    "u_mac_dispatch": (70, 230, 230),
    "u_response_order": (240, 50, 230),
    "u_regfile": (210, 245, 60),
}

# CELLS
PARTITION = "kabru_mac"
PHYSICAL_CELL = re.compile(r"(FILLER|DECAP|TAPCELL)")

# Nets with more pins are clocks, resets, scan enables and wide selects, which join unrelated units.
FANOUT_LIMIT = 24

# SIZES
# Pixels at a picture height of 800. KLayout has one bitmap font, CHARACTER by LINE pixels, whose
# text begins 3 pixels right of the text's origin.
BASE_HEIGHT = 800
MARGIN = 10
CHARACTER = 8
LINE = 14
LEGEND_ROWS = 3
STRIP = LEGEND_ROWS * LINE + 8
SCALE_BAR = 50  # um


# LAYOUT
# Only cell outlines and, for the routed top, the wires of signal nets are read. The reader's
# warnings name the kinds of shapes left out, so they are switched off, and a master without a LEF
# view is caught from its empty outline instead.
def read_layout(def_file, lef_files, routed):
    options = db.LoadLayoutOptions()
    options.warn_level = 0
    config = options.lefdef_config
    config.macro_resolution_mode = 1
    config.read_lef_with_def = False
    config.lef_files = [str(path) for path in lef_files]
    config.produce_cell_outlines = True
    config.instance_property_name = 1
    config.produce_routing = routed
    for kind in ("special_routing", "via_geometry", "pins", "lef_pins", "obstructions", "blockages",
                 "labels", "lef_labels", "fills"):
        setattr(config, "produce_" + kind, False)
    layout = db.Layout()
    layout.read(str(def_file), options)
    return layout


def collect(layout):
    top = layout.top_cell()
    die = db.Region(top.shapes(layout.find_layer("OUTLINE"))).bbox()
    cells, macros, partitions = [], [], []
    missing = set()
    for instance in top.each_inst():
        name = instance.property(1)
        if name is None:
            continue
        master = instance.cell.name
        box = instance.bbox()
        if box.empty():
            missing.add(master)
        elif master == PARTITION:
            partitions.append((name, box))
        elif master.startswith("fakeram"):
            macros.append((name, box))
        elif not PHYSICAL_CELL.match(master):
            cells.append((name, box))
    if missing:
        sys.exit("no LEF view of " + " ".join(sorted(missing)))
    return die, cells, macros, partitions


def wires(layout, name):
    index = layout.find_layer(name)
    if index is None:
        sys.exit(f"no signal wires on {name}")
    return db.Region(layout.top_cell().begin_shapes_rec(index))


# UNIT OF EACH CELL
# The netlist is flat, so only registers and macros keep the unit in their names. Every other cell
# takes the unit of the nearest named cell, counted in nets, from a breadth-first search. KLayout
# keeps no pin connections, so the nets are read from the DEF text.
def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2:
        return None
    if parts[0] == "u_core" and len(parts) > 2:
        return parts[1]
    return parts[0]


def cell_units(def_file):
    text = Path(def_file).read_text()
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    neighbours = {}
    for statement in section.split(";")[1:]:
        pins = [name.replace("\\", "") for name in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", statement)]
        pins = [name for name in pins if name != "PIN"]
        if 1 < len(pins) <= FANOUT_LIMIT:
            for name in pins:
                neighbours.setdefault(name, []).append(pins)

    units = {name: unit_of(name) for name in neighbours if unit_of(name)}
    queue = deque(units)
    while queue:
        name = queue.popleft()
        for pins in neighbours[name]:
            for other in pins:
                if other not in units:
                    units[other] = units[name]
                    queue.append(other)
    return units


def unit_groups(cells, units):
    groups = {}
    for name, box in cells:
        unit = units.get(name)
        groups.setdefault(unit if unit in UNITS else None, []).append(box)
    return groups


# RASTER
class Canvas:
    def __init__(self, die, dbu, height):
        self.scale = max(1, round(height / BASE_HEIGHT))
        self.margin = MARGIN * self.scale
        self.strip = STRIP * self.scale
        self.pixel = -(-die.height() // (height - 2 * self.margin - self.strip))
        self.die = die
        self.dbu = dbu
        self.die_columns = -(-die.width() // self.pixel)
        self.die_rows = -(-die.height() // self.pixel)
        self.width = self.die_columns + 2 * self.margin
        self.height = self.die_rows + 2 * self.margin + self.strip
        self.rgb = numpy.empty((self.height, self.width, 3))
        self.rgb[:] = BACKGROUND
        self.fill(die, DIE)

    # Rows of the array count from the top, rows of the layout from the bottom.
    def column(self, x):
        return self.margin + round((x - self.die.left) / self.pixel)

    def row(self, y):
        return self.margin + self.die_rows - round((y - self.die.bottom) / self.pixel)

    def micron(self, column, row):
        x = self.die.left + (column - self.margin) * self.pixel
        y = self.die.bottom + (self.margin + self.die_rows - row) * self.pixel
        return db.DPoint(x * self.dbu, y * self.dbu)

    def coverage(self, region):
        origin = db.Point(self.die.left, self.die.bottom)
        step = db.Vector(self.pixel, self.pixel)
        area = numpy.array(region.rasterize(origin, step, self.die_columns, self.die_rows))
        return numpy.clip(area[::-1] / self.pixel ** 2, 0.0, 1.0)

    def blend(self, colour, alpha):
        die = self.rgb[self.margin:self.margin + self.die_rows, self.margin:self.margin + self.die_columns]
        die[:] = die * (1 - alpha[..., None]) + numpy.array(colour) * alpha[..., None]

    def fill(self, box, colour):
        self.rgb[self.row(box.top):self.row(box.bottom), self.column(box.left):self.column(box.right)] = colour

    def frame(self, box, colour, width):
        left, right = self.column(box.left), self.column(box.right)
        top, bottom = self.row(box.top), self.row(box.bottom)
        self.rgb[top:top + width, left:right] = colour
        self.rgb[bottom - width:bottom, left:right] = colour
        self.rgb[top:bottom, left:left + width] = colour
        self.rgb[top:bottom, right - width:right] = colour

    def rectangle(self, column, row, width, height, colour):
        self.rgb[row:row + height, column:column + width] = colour


# LABELS
def macro_label(name):
    parts = name.removesuffix(".u_macro").split(".")
    index = "".join(re.findall(r"\[\d+\]", parts[-2])) if len(parts) > 1 else ""
    return parts[-1].removeprefix("u_") + index


def wrap(text, columns):
    lines = [""]
    for word in re.findall(r"_?[^_\[]+|\[[^\]]*\]", text):
        if lines[-1] and len(lines[-1]) + len(word) > columns:
            lines.append(word.removeprefix("_"))
        else:
            lines[-1] += word
    return lines


# A label goes inside the top left corner of its box, broken at underscores where it is too wide,
# and beside the box, on a dark ground, where it does not fit.
def label_box(canvas, texts, text, box, colour):
    character = CHARACTER * canvas.scale
    line = LINE * canvas.scale
    inset = canvas.scale
    left, top = canvas.column(box.left), canvas.row(box.top)
    width, height = canvas.column(box.right) - left, canvas.row(box.bottom) - top
    lines = wrap(text, (width - 2 * inset) // character)
    if max(len(part) for part in lines) * character + 2 * inset <= width and len(lines) * line + 2 * inset <= height:
        point = canvas.micron(left + inset, top + inset)
    else:
        lines = [text]
        left += width + 2 * inset
        canvas.rectangle(left, top, len(text) * character + 4 * inset, line + 2 * inset, BACKGROUND)
        point = canvas.micron(left, top)
    texts.append(("\n".join(lines), point, db.VAlign.VAlignTop, colour))


# OUTPUT
# KLayout shows the raster as an image at one pixel a pixel and draws the labels over it.
def save(canvas, texts, png_file):
    layout = db.Layout()
    layout.dbu = canvas.dbu
    top = layout.create_cell("PICTURE")
    colours = sorted({colour for *_, colour in texts})
    for text, point, valign, colour in texts:
        shape = db.DText(text, db.DTrans(point - db.DPoint(0, 0)))
        shape.halign = db.HAlign.HAlignLeft
        shape.valign = valign
        top.shapes(layout.layer(colours.index(colour) + 1, 0)).insert(shape)

    view = lay.LayoutView()
    for name, value in (("grid-visible", "false"), ("inst-visible", "false"), ("text-visible", "true"),
                        ("apply-text-trans", "false"), ("default-font-size", "0"),
                        ("background-color", "#%02x%02x%02x" % BACKGROUND)):
        view.set_config(name, value)
    view.show_layout(layout, True)
    view.max_hier()

    # A layer line width of 0 leaves out the mark at each text's origin.
    for layer in view.each_layer():
        red, green, blue = colours[layer.source_layer - 1]
        layer.frame_color = layer.fill_color = (red << 16) | (green << 8) | blue
        layer.width = 0

    step = canvas.pixel * canvas.dbu
    corner = canvas.micron(0, canvas.height)
    pixels = canvas.rgb[::-1] / 255.0
    image = lay.Image(canvas.width, canvas.height, db.DCplxTrans(step, 0, False, corner - db.DPoint(0, 0)),
                      *(pixels[..., channel].ravel().tolist() for channel in range(3)))
    view.insert_image(image)
    view.zoom_box(db.DBox(corner, corner + db.DVector(canvas.width * step, canvas.height * step)))
    view.save_image_with_options(str(png_file), canvas.width, canvas.height, 0, 1, 1 / canvas.scale,
                                 db.DBox(), False)


# PICTURE
def draw(mode, layout, objects, units, height, png_file):
    die, cells, macros, partitions = objects
    canvas = Canvas(die, layout.dbu, height)
    for _, box in macros:
        canvas.fill(box, MACRO_FILL)
    for _, box in partitions:
        canvas.fill(box, PARTITION_FILL)

    # CELLS AND WIRES
    # Each signal layer is drawn over the cells with an opacity that follows its share of the pixel.
    legend = []
    if mode == "routed":
        canvas.blend(ROUTED_CELLS, 0.9 * canvas.coverage(db.Region([box for _, box in cells])))
        for name, colour in SIGNAL_LAYERS.items():
            canvas.blend(colour, numpy.minimum(0.5, 1.5 * canvas.coverage(wires(layout, name))))
            legend.append((name, colour))
        legend.append(("cells", ROUTED_CELLS))
    else:
        groups = unit_groups(cells, units)
        for unit, colour in list(UNITS.items()) + [(None, OTHER_CELLS)]:
            canvas.blend(colour, canvas.coverage(db.Region(groups.get(unit, []))))
            legend.append((unit.removeprefix("u_") if unit else "other", colour))

    # OUTLINES
    texts = []
    for name, box in macros:
        canvas.frame(box, MACRO_FRAME, canvas.scale)
        label_box(canvas, texts, macro_label(name), box, LABEL)
    for name, box in partitions:
        canvas.frame(box, PARTITION_FRAME, 2 * canvas.scale)
        label_box(canvas, texts, PARTITION, box, PARTITION_FRAME)
    canvas.frame(die, DIE_FRAME, canvas.scale)

    # SCALE BAR AND LEGEND
    # The legend fills its rows from the top, one column after another.
    line = LINE * canvas.scale
    character = CHARACTER * canvas.scale
    top = canvas.height - canvas.strip + 2 * canvas.scale
    left = canvas.margin
    bar = round(SCALE_BAR / (canvas.pixel * canvas.dbu))
    texts.append((f"{SCALE_BAR} um", canvas.micron(left - 2 * canvas.scale, top + line // 2), db.VAlign.VAlignCenter,
                  LABEL))
    canvas.rectangle(left, top + line + line // 2 - 2 * canvas.scale, bar, 4 * canvas.scale, LABEL)
    left += bar + 4 * character
    chip = 8 * canvas.scale
    for first in range(0, len(legend), LEGEND_ROWS):
        entries = legend[first:first + LEGEND_ROWS]
        for index, (text, colour) in enumerate(entries):
            middle = top + index * line + line // 2
            canvas.rectangle(left, middle - chip // 2, chip, chip, colour)
            texts.append((text, canvas.micron(left + chip, middle), db.VAlign.VAlignCenter, LABEL))
        left += chip + (max(len(text) for text, _ in entries) + 2) * character
    save(canvas, texts, png_file)
    return canvas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("routed", "placed"))
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--png", nargs=2, action="append", required=True, metavar=("FILE", "HEIGHT"))
    args = parser.parse_args()

    missing = [str(path) for path in [args.def_file] + args.lef if not path.is_file()]
    if missing:
        sys.exit("missing input: " + " ".join(missing))

    start = time.time()
    layout = read_layout(args.def_file, args.lef, args.mode == "routed")
    objects = collect(layout)
    units = {}
    if args.mode == "placed":
        units = cell_units(args.def_file)
        groups = unit_groups(objects[1], units)
        print("cells by unit:", ", ".join(f"{(unit or 'other').removeprefix('u_')} {len(boxes)}"
                                          for unit, boxes in groups.items()))
    for png_file, height in args.png:
        Path(png_file).parent.mkdir(parents=True, exist_ok=True)
        canvas = draw(args.mode, layout, objects, units, int(height), png_file)
        print(f"{png_file}: {canvas.width} by {canvas.height} pixels, {canvas.pixel * layout.dbu:.3f} um a pixel")
    print(f"{args.mode} picture in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
