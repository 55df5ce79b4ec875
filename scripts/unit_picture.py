"""Draws a routed level's standard cells coloured by the unit that holds them, the spare groups outlined
(python3 with KLayout's module: unit_picture.py --level vlsu_tile --def final.def --lef A.lef ... --output A.png)."""

import argparse
import collections
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay


# unit, colour, legend, summary; drawn in this order, so later ones lie on top
TILE_UNITS = [
    ("other", "#b4b4b4", "other", "clock tree, repair and port buffers, the tile's busy flop"),
    ("insert", "#e6a800", "insertion", "insertion (u_insert)"),
    ("window", "#3a78c8", "request window", "request window (u_window)"),
    ("age_matrix", "#48b04a", "age matrix", "age matrix (u_age_matrix)"),
    ("matcher", "#d2382c", "matcher", "matcher (u_matcher)"),
    ("port", "#8a4fb8", "bank ports", "bank ports and read crossbar (g_port[*])"),
    ("completion", "#8c5a2b", "completion inputs", "completion inputs (u_completion)"),
    ("reorder", "#27b5b5", "reorder buffers", "reorder buffers (g_stream[*])"),
]

TOP_UNITS = [
    ("other", "#b4b4b4", "other", "clock tree, repair and port buffers in the spine, the scan_en tree"),
    ("strip", "#404040", "strip repeaters", "repeaters of the bank ports in the strips"),
    ("link", "#e6a800", "command links", "command links and control gates (u_streamN.u_link)"),
    ("generator", "#48b04a", "generators", "address generators (u_streamN.u_generator)"),
    ("pending", "#3a78c8", "pending buffers", "pending buffers (u_streamN.u_pending)"),
    ("steering", "#d2382c", "steering", "steering (u_streamN.u_steering)"),
    ("retire", "#27b5b5", "retire units", "retire units (u_streamN.u_retire)"),
    ("slice", "#8a4fb8", "tile slices", "tile slices (u_slice0 to u_slice7)"),
    ("control", "#8c5a2b", "registers, control", "registers, control port, reset synchronizers"),
]

SPARE_COLOUR = "#ff00c8"
BLOCK_COLOUR = "#e8e8e8"
SKIPPED_MACROS = ("FILLER", "TAPCELL", "DECAP")
IGNORED_PINS = {"SI", "SE", "CLK"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_lefs(paths):
    sizes = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        try:
            stream = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        with stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "SIZE" and macro and pin is None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = pin = None
    if not sizes:
        fail("no macro in the LEF files")
    return sizes, outputs


def read_def(path):
    units = None
    die = None
    cells = {}
    nets = []
    section = None
    statement = []
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(word) for word in words if word.lstrip("-").isdigit()]
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1] == section:
                section = None
                continue
            if words[0] == "-":
                statement = words
            elif statement:
                statement += words
            if statement and statement[-1] == ";":
                if section == "COMPONENTS":
                    add_component(statement, cells)
                else:
                    nets.append(net_pins(statement))
                statement = []
    if units is None or die is None or not cells:
        fail(f"{path}: units, die area or components missing")
    return units, die, cells, nets


def add_component(words, cells):
    name = words[1].replace("\\", "")
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED"):
            x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            cells[name] = (words[2], x, y, orient)
            return
    fail(f"component {name} is not placed")


def net_pins(words):
    pins = []
    index = 2
    while index < len(words) and words[index] == "(":
        if words[index + 1] != "PIN":
            pins.append((words[index + 1].replace("\\", ""), words[index + 2]))
        index += 4
    return pins


def tile_unit(name):
    if name.startswith("spare_"):
        return "spare"
    for prefix, unit in (("u_insert.", "insert"), ("u_window.", "window"), ("u_age_matrix.", "age_matrix"),
                         ("u_matcher.", "matcher"), ("g_port[", "port"), ("u_completion.", "completion"),
                         ("g_stream[", "reorder")):
        if name.startswith(prefix):
            return unit
    return None


def top_unit(name):
    if name.startswith("spare_"):
        return "spare"
    match = re.match(r"u_stream\d\.(u_\w+)", name)
    if match:
        parts = {"u_link": "link", "u_control_gate": "link", "u_generator": "generator", "u_pending": "pending",
                 "u_steering": "steering", "u_retire": "retire"}
        if match.group(1) not in parts:
            fail(f"{name} lies in no known part of a stream")
        return parts[match.group(1)]
    if name.startswith("u_slice"):
        return "slice"
    if re.match(r"u_(registers|control_cfg|control_core|\w+_reset\w*_sync)\.", name):
        return "control"
    return None


def by_name(name, unit_of):
    unit = unit_of(name)
    if unit:
        return unit
    if re.fullmatch(r"_\d+_", name) or name.startswith("clockgate$"):
        return None
    return "other"


def spread(start, edges, unknown):
    """Labels unknown cells breadth-first from labelled ones along edges; a cell reached by several labels in
    the same wave takes the one that most of its neighbours carry."""
    labels = dict(start)
    frontier = list(start)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for cell in frontier:
            for neighbour in edges.get(cell, ()):
                if neighbour in unknown and neighbour not in labels:
                    votes[neighbour][labels[cell]] += 1
        frontier = []
        for cell, counter in votes.items():
            labels[cell] = max(sorted(counter), key=counter.get)
            frontier.append(cell)
    return labels


def classify(cells, nets, outputs, unit_of, blocks):
    named = {}
    unknown = set()
    for name, (macro, *_) in cells.items():
        if macro.startswith(SKIPPED_MACROS) or macro in blocks:
            continue
        unit = by_name(name, unit_of)
        if unit is None:
            unknown.add(name)
        else:
            named[name] = unit

    # synthesis names its gates by number, so they take the unit of the registers they feed, or failing
    # that of those that feed them; repair buffers pass the unit on but keep their own colour
    drivers = collections.defaultdict(set)
    loads = collections.defaultdict(set)
    for pins in nets:
        sources = [inst for inst, pin in pins if inst in cells and pin in outputs.get(cells[inst][0], ())]
        sinks = [inst for inst, pin in pins if inst in cells and pin not in IGNORED_PINS
                 and pin not in outputs.get(cells[inst][0], ())]
        for source in sources:
            for sink in sinks:
                drivers[sink].add(source)
                loads[source].add(sink)
    passing = unknown | {name for name, unit in named.items() if unit == "other"}
    start = {name: unit for name, unit in named.items() if unit not in ("other", "spare")}
    backward = spread(start, drivers, passing)
    forward = spread(start, loads, passing)

    units = dict(named)
    assigned = {"fan-out": 0, "fan-in": 0, "none": 0}
    for name in unknown:
        if name in backward:
            units[name] = backward[name]
            assigned["fan-out"] += 1
        elif name in forward:
            units[name] = forward[name]
            assigned["fan-in"] += 1
        else:
            units[name] = "other"
            assigned["none"] += 1
    return units, assigned


def footprint(macro, x, y, orient, sizes, units):
    if macro not in sizes:
        fail(f"no LEF size for {macro}")
    width, height = (round(value * units) for value in sizes[macro])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def label(text, x, y, size, dbu, centred=False):
    region = db.TextGenerator.default_generator().text(text, dbu, size)
    if centred:
        box = region.bbox()
        x -= box.width() // 2
        y -= box.height() // 2
    return region.moved(x, y)


def add_generator(path, text):
    with open(path, "rb") as stream:
        data = stream.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n" or data[12:16] != b"IHDR":
        fail(f"{path} is not a PNG")
    body = b"tEXt" + b"Software\0" + text.encode()
    chunk = struct.pack(">I", len(body) - 4) + body + struct.pack(">I", zlib.crc32(body))
    end = 8 + 8 + struct.unpack(">I", data[8:12])[0] + 4
    with open(path, "wb") as stream:
        stream.write(data[:end] + chunk + data[end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=("vlsu_tile", "vlsu_top"))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--summary")
    args = parser.parse_args()

    sizes, outputs = read_lefs(args.lef)
    units, die, cells, nets = read_def(args.def_file)
    at_top = args.level == "vlsu_top"
    blocks = {"vlsu_tile"} if at_top else set()
    legend = TOP_UNITS if at_top else TILE_UNITS
    labels, assigned = classify(cells, nets, outputs, top_unit if at_top else tile_unit, blocks)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell(args.level)
    names = ["die", "block"] + [unit for unit, *_ in legend] + ["spare", "group", "text"]
    layer = {name: layout.layer(index + 1, 0) for index, name in enumerate(names)}
    die_box = db.Box(die[0], die[1], die[2], die[3])
    top.shapes(layer["die"]).insert(die_box)

    # text about 28 pixels high, frames 5 pixels out and 2 wide
    scale = die_box.width() / units / args.width
    text_size = 28 * scale
    margin = round(5 * scale * units)
    thickness = round(2 * scale * units)

    block_boxes = []
    for name, (macro, x, y, orient) in sorted(cells.items()):
        if macro in blocks:
            box = footprint(macro, x, y, orient, sizes, units)
            block_boxes.append(box)
            top.shapes(layer["block"]).insert(box)
            centre = box.center()
            top.shapes(layer["text"]).insert(label(name, centre.x, centre.y, 2 * text_size, layout.dbu, True))

    # the strips lie beyond the tiles' rows, and hold only the bank ports' repeaters and spares
    if block_boxes:
        south = min(box.bottom for box in block_boxes)
        north = max(box.top for box in block_boxes)
    counts = collections.Counter()
    areas = collections.defaultdict(db.Region)
    groups = collections.defaultdict(db.Region)
    streams = collections.defaultdict(list)
    for name, unit in labels.items():
        macro, x, y, orient = cells[name]
        box = footprint(macro, x, y, orient, sizes, units)
        if block_boxes and unit != "spare" and (box.top <= south or box.bottom >= north):
            unit = "strip"
        counts[unit] += 1
        areas[unit].insert(box)
        if unit == "spare":
            groups[name.split("_")[1]].insert(box)
        stream = re.match(r"u_stream(\d)\.", name)
        if stream:
            streams[stream.group(1)].append(box.center().x)
    for unit, region in areas.items():
        top.shapes(layer[unit]).insert(region.merged())
    for region in groups.values():
        frame = region.bbox().enlarged(margin, margin)
        ring = db.Region(frame) - db.Region(frame.enlarged(-thickness, -thickness))
        top.shapes(layer["group"]).insert(ring)

    # each stream's span is marked above the spine, from the 10th to the 90th percentile of its named cells
    if streams:
        spine_top = min(box.bottom for box in block_boxes if box.bottom > die_box.center().y)
        for stream, xs in sorted(streams.items()):
            xs.sort()
            left, right = xs[len(xs) // 10], xs[len(xs) * 9 // 10]
            y = spine_top + margin
            top.shapes(layer["text"]).insert(db.Box(left, y, right, y + thickness))
            top.shapes(layer["text"]).insert(label(f"stream {stream}", (left + right) // 2,
                                                   y + thickness + round(text_size * units), text_size,
                                                   layout.dbu, True))

    # legend below the die
    entries = [(unit, text) for unit, _, text, _ in legend] + [("spare", "spare cells, groups framed")]
    columns = 4 if at_top else 3
    pitch = round(die_box.width() / columns)
    row = round(text_size * 1.8 * units)
    swatch = round(text_size * 0.8 * units)
    for index, (unit, text) in enumerate(entries):
        x = die_box.left + (index % columns) * pitch
        y = die_box.bottom - (index // columns + 1) * row - row // 2
        top.shapes(layer[unit]).insert(db.Box(x, y, x + 2 * swatch, y + swatch))
        top.shapes(layer["text"]).insert(label(text, x + 3 * swatch, y, text_size, layout.dbu))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()

    def add(name, fill, frame):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer[name] + 1}/0"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)

    add("die", "#ffffff", "#000000")
    add("block", BLOCK_COLOUR, "#808080")
    for unit, colour, *_ in legend:
        add(unit, colour, colour)
    add("spare", SPARE_COLOUR, SPARE_COLOUR)
    add("group", SPARE_COLOUR, SPARE_COLOUR)
    add("text", "#000000", "#000000")

    extent = top.bbox().enlarged(margin, margin + row // 2)
    height = round(args.width * extent.height() / extent.width())
    view.save_image_with_options(args.output, args.width, height, 0, 0, 0, extent.to_dtype(layout.dbu), False)
    add_generator(args.output, f"scripts/unit_picture.py --level {args.level}")

    lines = [f"{args.level}: {len(labels)} cells coloured, {len(groups)} spare groups",
             f"synthesis gates by fan-out {assigned['fan-out']}, by fan-in {assigned['fan-in']}, "
             f"neither {assigned['none']}"]
    lines += [f"{unit:<12} {counts[unit]:>6}  {text}" for unit, _, _, text in legend]
    lines.append(f"{'spare':<12} {counts['spare']:>6}  spare cells (spare_*)")
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.summary:
        with open(args.summary, "w") as stream:
            stream.write(report)


main()
