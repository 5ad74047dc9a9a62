"""Draws the floorplan of a placed or routed finch_dec database (DEF or odb) as a PNG."""

import argparse
import collections
import glob
import math
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay
import numpy


# Units by instance name, first match wins
UNITS = [
    ("lanes", "#4e79a7", r"g_tile\[\d+\]\.u_tile\.g_lane\["),
    ("pipes", "#59a14f", r"g_tile\[\d+\]\.u_tile\.u_pipe\."),
    ("coefficient stores", "#76b7b2", r"g_tile\[\d+\]\.u_tile\."),
    ("line buffer", "#f28e2b", r"u_line_buffer\."),
    ("input FIFO, dispatcher", "#edc948", r"u_in_fifo\.|u_dispatch\."),
    ("output FIFO", "#b07aa1", r"u_out_fifo\."),
    ("output stage", "#ff9da7", r"u_output\."),
    ("clock trees, clock muxes", "#d62728", r"u_clock_mux\.|u_\w+_test_mux\."),
    # Top-level registers keep their RTL name and a $_ cell suffix
    ("AHB registers, control", "#9c755f", r"u_regs\.|u_\w+_sync\.|[^_].*\$_"),
]

# Cells the flow adds, by name, drawn in their own colour instead of their unit's
CLOCK_CELLS = r"clkbuf_|clkload\d|macro_clock_buffer_|test_clock_delay_|fclk_leg_delay_"
BUFFER_CELLS = r"hold\d|place\d|wire\d|rebuffer\d|split\d|load_slew\d|max_length\d|input\d|output\d"
BUFFER_COLOUR = "#8c8c8c"
UNKNOWN_COLOUR = "#e4e4e4"
CLOCK_LINE_COLOUR = "#a00000"

# Nets above this fanout (resets, enables, clocks) carry no unit
PROPAGATION_FANOUT = 24

ORIENTATIONS = {"N": db.DTrans.R0, "S": db.DTrans.R180, "W": db.DTrans.R90, "E": db.DTrans.R270,
                "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135}


def read_lef(paths, wanted):
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1] if words[1] in wanted else None
                    if name:
                        masters[name] = {"size": (0, 0), "class": "", "outputs": set(), "pins": None}
                        pin = None
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin, power = words[1], False
                elif words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    power = True
                elif words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif words[0] == "RECT" and pin and not power:
                    box = db.DBox(*map(float, words[1:5]))
                    masters[name]["pins"] = box if masters[name]["pins"] is None else masters[name]["pins"] + box
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def read_def(path):
    design = {"cells": {}, "nets": {}, "clock_nets": set(), "rows": [], "pins": []}
    section = None
    statement = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = 1.0 / float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "ROW":
                    x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                    design["rows"].append((x, y, x + count * step))
                elif words[0] in ("COMPONENTS", "NETS", "PINS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None

            # Connections of a net, up to its first property or wire
            elif section == "NETS":
                if words[0] == "-":
                    name = words[1].replace("\\", "")
                    net = design["nets"].setdefault(name, [])
                    collecting = True
                elif words[0] in ("+", "NEW"):
                    collecting = False
                if "USE CLOCK" in line:
                    design["clock_nets"].add(name)
                if collecting:
                    for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line.split(" + ")[0]):
                        if cell != "PIN":
                            net.append((cell.replace("\\", ""), pin))
                    collecting = words[-1] != ";" and " + " not in line

            # Components and pins, one statement each
            else:
                statement = words if words[0] == "-" else statement + words
                if words[-1] != ";":
                    continue
                status = [word for word in ("PLACED", "FIXED") if word in statement]
                if not status or "SPECIAL" in statement:
                    continue
                at = statement.index(status[0])
                x, y = float(statement[at + 2]), float(statement[at + 3])
                if section == "COMPONENTS":
                    design["cells"][statement[1].replace("\\", "")] = (statement[2], x, y, statement[at + 5])
                else:
                    design["pins"].append((statement[1].replace("\\", ""), x, y))
    return design


def units_of(design, masters):
    """Unit of every logic cell: by name where synthesis kept one, else by its neighbours."""
    logic = [name for name, (master, *_) in design["cells"].items()
             if masters[master]["class"].split()[0] in ("CORE", "BLOCK")
             and masters[master]["class"] not in ("CORE SPACER", "CORE WELLTAP")]
    patterns = [(index, re.compile(pattern)) for index, (_, _, pattern) in enumerate(UNITS)]
    unit = {}
    for name in logic:
        for index, pattern in patterns:
            if pattern.match(name):
                unit[name] = index
                break

    # Synthesis flattened the design, so most gates carry no hierarchy in their
    # name. They take the unit most of their known neighbours have, one wave of
    # the netlist at a time.
    nets_of = collections.defaultdict(list)
    for pins in design["nets"].values():
        if 2 <= len(pins) <= PROPAGATION_FANOUT:
            cells = [cell for cell, _ in pins]
            for cell in cells:
                nets_of[cell].append(cells)
    wave = list(unit)
    while wave:
        votes = collections.defaultdict(collections.Counter)
        for cell in wave:
            for cells in nets_of[cell]:
                for other in cells:
                    if other not in unit:
                        votes[other][unit[cell]] += 1
        for cell, count in votes.items():
            unit[cell] = count.most_common(1)[0][0]
        wave = list(votes)
    return logic, unit


def clock_levels(design, masters, root, levels):
    """Driver of the root net, and the buffers of the clock tree below it, level by level."""
    driver_of = {}
    for net, pins in design["nets"].items():
        for cell, pin in pins:
            master = design["cells"].get(cell, ("",))[0]
            if pin in masters.get(master, {}).get("outputs", ()):
                driver_of[cell] = net
    edges, nets = [], [root]
    for level in range(levels):
        next_nets = []
        for net in nets:
            pins = design["nets"].get(net, [])
            drivers = [cell for cell, pin in pins if driver_of.get(cell) == net]
            loads = [cell for cell, pin in pins
                     if driver_of.get(cell) != net and driver_of.get(cell) in design["clock_nets"]]
            edges += [(level, driver, load) for driver in drivers for load in loads]
            next_nets += [driver_of[load] for load in loads]
        nets = next_nets
    root_drivers = [cell for cell, pin in design["nets"].get(root, []) if driver_of.get(cell) == root]
    return root_drivers[0] if root_drivers else None, edges


class Picture:
    def __init__(self, dbu):
        self.layout = db.Layout()
        self.layout.dbu = dbu
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.text = db.TextGenerator.default_generator()

    def layer(self, fill, frame=None, pattern=0, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame or fill, pattern, width))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def line(self, layer, start, end, width):
        self.top.shapes(layer).insert(db.DPath([start, end], width))

    def label(self, layer, string, at, height, vertical=False, left=False):
        # The stock font's zero has a dot and reads as an eight at this size, so
        # zeros are drawn with the letter O.
        region = self.text.text(string.upper().replace("0", "O"), self.layout.dbu, height / self.text.dheight(),
                                False, height * 0.02)
        if vertical:
            region.transform(db.Trans.R90)
        box = region.bbox()
        anchor = db.Point(box.left, box.center().y) if left else box.center()
        region.move(round(at.x / self.layout.dbu) - anchor.x, round(at.y / self.layout.dbu) - anchor.y)
        self.top.shapes(layer).insert(region)
        return region.bbox().to_dtype(self.layout.dbu)

    def save(self, path, width, area):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, fill, frame, pattern, line_width in reversed(self.styles):
            properties = lay.LayerPropertiesNode()
            properties.source = f"{self.layout.get_info(index).layer}/0@1"
            properties.fill_color = int(fill[1:], 16)
            properties.frame_color = int(frame[1:], 16)
            properties.dither_pattern = pattern
            properties.width = line_width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        height = int(width * area.height() / area.width())
        view.save_image_with_options(path, width, height, 0, 2, 0, area, False)


def region_of(name, lanes_per_tile):
    lane = re.match(r"g_tile\[(\d+)\]\.u_tile\.g_lane\[(\d+)\]", name)
    if lane:
        return f"lane {int(lane[1]) * lanes_per_tile + int(lane[2])}"
    pipe = re.match(r"g_tile\[(\d+)\]\.u_tile\.u_pipe\.", name)
    if pipe:
        return f"pipe {pipe[1]}"
    for prefix, region in (("u_in_fifo.", "input FIFO"), ("u_dispatch.", "dispatcher"),
                           ("u_out_fifo.", "output FIFO"), ("u_output.", "output stage"),
                           ("u_regs.", "AHB registers")):
        if name.startswith(prefix):
            return region
    return None


def main():
    parser = argparse.ArgumentParser(description="Floorplan picture of a finch_dec DEF or odb")
    parser.add_argument("database", help="placed or routed DEF, or an odb")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels (default 1000)")
    parser.add_argument("--clock", default="dclk", help="root net of the clock tree drawn (default dclk)")
    parser.add_argument("--levels", type=int, default=3, help="clock tree levels drawn (default 3)")
    args = parser.parse_args()

    # An odb is written out as DEF first
    path = args.database
    if path.endswith(".odb"):
        scratch = tempfile.TemporaryDirectory()
        script = os.path.join(scratch.name, "write_def.tcl")
        path = os.path.join(scratch.name, "picture.def")
        with open(script, "w") as tcl:
            tcl.write(f"read_db {os.path.abspath(args.database)}\nwrite_def {path}\n")
        subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], check=True,
                       stdout=subprocess.DEVNULL)
    design = read_def(path)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    wanted = {master for master, *_ in design["cells"].values()}
    masters = read_lef(sorted(glob.glob(os.path.join(platform, "lef", "*.lef"))), wanted)
    if wanted - set(masters):
        sys.exit(f"no LEF view of {', '.join(sorted(wanted - set(masters)))}")
    logic, unit = units_of(design, masters)
    root, edges = clock_levels(design, masters, args.clock, args.levels)
    if root is None:
        print(f"no placed driver of net {args.clock}, so no clock tree is drawn", file=sys.stderr)
    edges = [edge for edge in edges if edge[1] in design["cells"] and edge[2] in design["cells"]]

    dbu = design["dbu"]
    die = db.DBox(*(value * dbu for value in design["die"]))
    rows = sorted(design["rows"], key=lambda row: row[1])
    row_height = min(upper[1] - lower[1] for lower, upper in zip(rows, rows[1:]) if upper[1] > lower[1])
    core = db.DBox(min(row[0] for row in rows) * dbu, rows[0][1] * dbu,
                   max(row[2] for row in rows) * dbu, (rows[-1][1] + row_height) * dbu)
    text_height = die.width() / 75
    margin = text_height * 2.5

    def outline(name):
        master, x, y, orientation = design["cells"][name]
        width, height = masters[master]["size"]
        placed = db.DTrans(ORIENTATIONS[orientation], 0, 0) * db.DBox(0, 0, width, height)
        return placed.moved(x * dbu - placed.left, y * dbu - placed.bottom)

    # Layers, the first on top
    picture = Picture(dbu)
    ink = picture.layer("#000000")
    tags = picture.layer("#ffffff", "#606060", 0, 1)
    clock_lines = picture.layer(CLOCK_LINE_COLOUR)
    mux_frame = picture.layer("#ffffff", CLOCK_LINE_COLOUR, 1, 2)
    pin_edges = picture.layer("#505050")
    macros = picture.layer("#f2f2f2", "#505050", 0, 1)
    ports = picture.layer("#000000")
    cell_layers = [picture.layer(colour) for _, colour, _ in UNITS]
    clock_cells = cell_layers[[name for name, *_ in UNITS].index("clock trees, clock muxes")]
    buffers = picture.layer(BUFFER_COLOUR)
    unknown = picture.layer(UNKNOWN_COLOUR)
    core_frame = picture.layer("#ffffff", "#909090", 1, 1)
    die_frame = picture.layer("#ffffff", "#000000", 1, 2)
    picture.box(die_frame, die)
    picture.box(core_frame, core)

    # Standard cells, each bin of two pixels in the colour of the class with the most cell area in it
    classes = cell_layers + [buffers, unknown]
    names = [name for name, *_ in UNITS] + ["hold, repair buffers", "unassigned"]
    clock_pattern, buffer_pattern = re.compile(CLOCK_CELLS), re.compile(BUFFER_CELLS)
    step = 2 * (die.width() + 2 * margin) / args.width
    bins_x, bins_y = math.ceil(die.width() / step), math.ceil(die.height() / step)
    area = numpy.zeros((len(classes), bins_y, bins_x))
    counts = collections.Counter()
    for name in logic:
        if masters[design["cells"][name][0]]["class"].startswith("BLOCK"):
            continue
        if clock_pattern.match(name):
            index = classes.index(clock_cells)
        elif buffer_pattern.match(name):
            index = classes.index(buffers)
        else:
            index = unit.get(name, classes.index(unknown))
        counts[index] += 1
        box = outline(name)
        left, right = (min(int((x - die.left) / step), bins_x - 1) for x in (box.left, box.right))
        bottom, top = (min(int((y - die.bottom) / step), bins_y - 1) for y in (box.bottom, box.top))
        area[index, bottom:top + 1, left:right + 1] += box.area() / ((right - left + 1) * (top - bottom + 1))
    winner = numpy.where(area.sum(0) > 0, area.argmax(0), -1)
    for index, layer in enumerate(classes):
        for row in range(bins_y):
            runs = numpy.flatnonzero(numpy.diff(numpy.concatenate(([0], winner[row] == index, [0])).astype(int)))
            for start, end in zip(runs[::2], runs[1::2]):
                picture.box(layer, db.DBox(die.left + start * step, die.bottom + row * step,
                                           die.left + end * step, die.bottom + (row + 1) * step))
    for index, name in enumerate(names):
        print(f"{name:26} {counts[index]:7d} cells")

    # Macros, their pin edge and their role
    macro_labels = []
    for name in logic:
        master_name, _, _, orientation = design["cells"][name]
        master = masters[master_name]
        if not master["class"].startswith("BLOCK"):
            continue
        box = outline(name)
        picture.box(macros, box)
        pins = master["pins"]
        if pins is not None:
            width, height = master["size"]
            edge = min(1.5, width / 4, height / 4)
            if pins.width() < pins.height():
                side = pins.left if pins.center().x < width / 2 else pins.right - edge
                pins = db.DBox(side, pins.bottom, side + edge, pins.top)
            else:
                side = pins.bottom if pins.center().y < height / 2 else pins.top - edge
                pins = db.DBox(pins.left, side, pins.right, side + edge)
            placed = db.DTrans(ORIENTATIONS[orientation], 0, 0)
            corner = placed * db.DBox(0, 0, width, height)
            picture.box(pin_edges, (placed * pins).moved(box.left - corner.left, box.bottom - corner.bottom))
        slot = re.search(r"g_slot\[(\d+)\]\.g_half\[(\d+)\]", name)
        tile = re.search(r"g_tile\[(\d+)\]", name)
        if slot:
            picture.label(ink, f"slot {slot[1]}", box.center() + db.DVector(0, text_height * 0.8), text_height)
            picture.label(ink, f"half {slot[2]}", box.center() - db.DVector(0, text_height * 0.8), text_height)
        else:
            macro_labels.append(picture.label(ink, f"coef {tile[1]}" if tile else master_name, box.center(),
                                              min(text_height, box.width() * 0.6),
                                              vertical=box.height() > box.width()))

    # Region names at the median of their named cells, moved aside from the macro
    # labels and down from the region names already placed
    lanes_per_tile = 1 + max([int(lane) for lane in re.findall(r"\.g_lane\[(\d+)\]", " ".join(unit))] or [0])
    places = collections.defaultdict(list)
    for name in logic:
        region = region_of(name, lanes_per_tile)
        if region:
            places[region].append(outline(name).center())
    placed_tags = []

    def tag(string, at):
        width = len(string) * text_height * 0.66
        at = db.DPoint(min(max(at.x, die.left + width / 2), die.right - width / 2), at.y)
        box = db.DBox(at.x - width / 2, at.y - text_height * 0.6, at.x + width / 2, at.y + text_height * 0.6)
        for other in macro_labels:
            if box.overlaps(other):
                shift = other.left - box.right if box.center().x < other.center().x else other.right - box.left
                box = box.moved(shift + math.copysign(text_height * 0.3, shift), 0)
        while any(box.overlaps(other) for other in placed_tags):
            box = box.moved(0, -text_height * 0.4)
        placed_tags.append(box)
        picture.box(tags, box)
        picture.label(ink, string, box.center(), text_height * 0.75)

    for region, points in places.items():
        xs, ys = sorted(point.x for point in points), sorted(point.y for point in points)
        tag(region, db.DPoint(xs[len(xs) // 2], ys[len(ys) // 2]))

    # Clock tree from its root net, trunks thick and wide fans thin
    fanout = collections.Counter(level for level, *_ in edges)
    for level, driver, load in edges:
        end = outline(load).center()
        width = die.width() / (330 if fanout[level] <= 4 else 500 if fanout[level] <= 16 else 900)
        picture.line(clock_lines, outline(driver).center(), end, width)
        if level == args.levels - 1:
            picture.box(clock_lines, db.DBox(end, end).enlarged(text_height * 0.3, text_height * 0.3))
    if root in design["cells"]:
        box = outline(root)
        picture.box(mux_frame, box.enlarged(text_height * 0.6, text_height * 0.6))
        kind = "mux" if re.match(r"u_\w*clock_mux\.", root) else "root"
        tag(f"{args.clock} {kind}", box.center() - db.DVector(0, text_height * 1.7))

    # Ports, and the name of each bus beside its edge
    buses = collections.defaultdict(list)
    for name, x, y in design["pins"]:
        point = db.DPoint(x * dbu, y * dbu)
        picture.box(ports, db.DBox(point, point).enlarged(text_height * 0.15, text_height * 0.15))
        distances = [point.x - die.left, die.right - point.x, point.y - die.bottom, die.top - point.y]
        edge = distances.index(min(distances))
        buses[(re.sub(r"\[\d+\]$", "", name).split("_")[0], edge)].append(point)
    for (bus, edge), points in buses.items():
        if len(points) < 4:
            continue
        along = db.DPoint(sum(point.x for point in points) / len(points),
                          sum(point.y for point in points) / len(points))
        gap = text_height * 1.2
        at = [db.DPoint(die.left - gap, along.y), db.DPoint(die.right + gap, along.y),
              db.DPoint(along.x, die.bottom - gap), db.DPoint(along.x, die.top + gap)][edge]
        picture.label(ink, bus, at, text_height * 0.7, vertical=edge < 2)

    # Legend and sizes under the die
    entries = [(layer, name) for index, (layer, name) in enumerate(zip(classes, names)) if counts[index]]
    entries += [(macros, "macro (pin edge dark)"), (clock_lines, f"{args.clock} tree, {args.levels} levels")]
    columns = 4
    column = die.width() / columns
    top = die.bottom - text_height * 3.5
    for index, (layer, name) in enumerate(entries):
        x = die.left + (index % columns) * column
        y = top - text_height * 1.8 * (index // columns)
        swatch = db.DBox(x, y - text_height / 2, x + text_height * 1.6, y + text_height / 2)
        if layer == clock_lines:
            picture.line(layer, db.DPoint(swatch.left, y), db.DPoint(swatch.right, y), die.width() / 330)
        else:
            picture.box(layer, swatch)
        picture.label(ink, name, db.DPoint(swatch.right + text_height * 0.5, y), text_height * 0.8, left=True)
    bottom = top - text_height * 1.8 * ((len(entries) + columns - 1) // columns)
    picture.label(ink, f"{os.path.basename(args.database)}: die {die.width():.3f} x {die.height():.3f} um, "
                  f"core {core.width():.3f} x {core.height():.3f} um", db.DPoint(die.left, bottom),
                  text_height * 0.75, left=True)
    picture.save(args.png, args.width, db.DBox(die.left - margin, bottom - text_height, die.right + margin,
                                               die.top + margin))


if __name__ == "__main__":
    main()
