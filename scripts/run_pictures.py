#!/usr/bin/env python3
# ==============================================================================
# run_pictures.py    Placement, DRC, congestion and clock pictures of a run
# ==============================================================================

import argparse
import collections
import math
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

# Units by the first level of the instance name
UNITS = [
    ("u_intake", "u_intake", 0x1f77b4),
    ("u_extent_walker", "u_extent_walker", 0xff7f0e),
    ("u_lane_crossbar", "u_lane_crossbar", 0x17becf),
    ("bank_even", "g_bank[0,2,4].u_refcount_bank", 0x2ca02c),
    ("bank_odd", "g_bank[1,3,5].u_refcount_bank", 0x98df8a),
    ("u_commit_unit", "u_commit_unit", 0x9467bd),
    ("u_copy_queue", "u_copy_queue", 0x8c564b),
    ("u_axi_master", "u_axi_master", 0xbcbd22),
    ("register", "u_register_port, u_register_file", 0xf7b6d2),
    ("other", "other", 0xc7c7c7),
]
UNIT_COLOURS = {key: colour for key, _label, colour in UNITS}
CLOCK_COLOUR = 0x000000
GATE_COLOUR = 0xff00ff
HOLD_COLOUR = 0xd62728
MACRO_FILL = 0xe4e4e4
MACRO_FRAME = 0x404040
PIN_COLOUR = 0x606060

# Router marker types by group
DRC_TYPES = {
    "Lef58EolKeepOut": "end of line",
    "Lef58SpacingEndOfLine": "end of line",
    "Metal Spacing": "spacing",
    "Corner Spacing": "spacing",
    "Short": "short",
    "Cut Short": "cut",
    "Lef58CutSpacingTable": "cut",
    "Recheck": "recheck",
    "Rect Only": "shape",
}
# Marker classes from the back: label, group, layers, colour
UPPER = {"M4", "M5", "M6", "M7"}
MARKER_CLASSES = [
    ("recheck, every layer", "recheck", None, 0xb0b0b0),
    ("rectangle only, every layer", "shape", None, 0xfee391),
    ("M1 and M2 spacing", "spacing", {"M1", "M2"}, 0x9ecae1),
    ("M4 to M7 spacing", "spacing", UPPER, 0x6baed6),
    ("M3 spacing", "spacing", {"M3"}, 0x08519c),
    ("M4 to M7 end of line", "end of line", UPPER, 0xfdd0a2),
    ("M3 end of line", "end of line", {"M3"}, 0xfd8d3c),
    ("M1 and M2 end of line", "end of line", {"M1", "M2"}, 0xd94801),
    ("cut spacing, cut short", "cut", None, 0x31a354),
    ("M4 to M7 short", "short", UPPER, 0xfa9fb5),
    ("M3 short", "short", {"M3"}, 0xc51b8a),
    ("M1 and M2 short", "short", {"M1", "M2"}, 0x49006a),
]

# Heat map levels, low to high
HEAT = [0xffffcc, 0xffeda0, 0xfed976, 0xfeb24c, 0xfd8d3c, 0xfc4e2a, 0xe31a1c, 0xbd0026, 0x800026]
ARRIVAL = [0x313695, 0x4575b4, 0x74add1, 0xabd9e9, 0xe0f3f8, 0xfee090, 0xfdae61, 0xf46d43, 0xd73027, 0xa50026]

TEXT = db.TextGenerator.default_generator()


class Canvas:
    """Boxes and text in microns, one layer per style, drawn in order of first
    use with the text on top"""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("TOP")
        self.styles = []
        self.layers = {}
        self.scale = 1.0
        self.title = ""

    def layer(self, fill, frame=None, hollow=False, width=1, tier=0):
        key = (fill, frame, hollow, width, tier)
        if key not in self.layers:
            number = len(self.styles) + 1
            self.layers[key] = self.layout.layer(number, 0)
            self.styles.append((tier, number, fill, fill if frame is None else frame, hollow, width))
        return self.layers[key]

    def box(self, x0, y0, x1, y1, fill, frame=None, hollow=False, width=1):
        self.top.shapes(self.layer(fill, frame, hollow, width)).insert(db.DBox(x0, y0, x1, y1))

    def frame(self, x0, y0, x1, y1, colour, width=1):
        self.box(x0, y0, x1, y1, colour, colour, True, width)

    def text(self, x, y, string, pixels, colour=0x000000):
        # The stroke font's capitals are 0.7 um high at unit magnification
        height = pixels / self.scale
        region = TEXT.text(string.upper(), self.layout.dbu, height / 0.7)
        self.top.shapes(self.layer(colour, tier=1)).insert(region.moved(round(x * 1000), round(y * 1000)))

    def text_width(self, string, pixels):
        return len(string) * 0.6 * pixels / self.scale / 0.7

    def save(self, path, box, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        index = view.show_layout(self.layout, False)
        view.active_cellview_index = index
        view.select_cell(self.top.cell_index(), 0)
        view.clear_layers()
        for _tier, number, fill, frame, hollow, line in sorted(self.styles):
            props = lay.LayerPropertiesNode()
            props.source = f"{number}/0@1"
            props.fill_color = fill
            props.frame_color = frame
            props.dither_pattern = 1 if hollow else 0
            props.width = line
            props.transparent = False
            view.insert_layer(view.end_layers(), props)
        view.max_hier()
        height = round(width * box.height() / box.width())
        view.save_image_with_options(path, width, height, 0, 1, 0, box, False)
        stamp(path, "Comment", f"Generated by scripts/run_pictures.py, {self.title}")


def stamp(path, keyword, text):
    """PNG text chunk before the end chunk"""
    with open(path, "rb") as handle:
        image = handle.read()
    end = image.rindex(b"IEND") - 4
    body = b"tEXt" + keyword.encode("latin-1") + b"\0" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body) - 4) + body + struct.pack(">I", zlib.crc32(body))
    with open(path, "wb") as handle:
        handle.write(image[:end] + chunk + image[end:])


# ------------------------------------------------------------------------------
# Data files
# ------------------------------------------------------------------------------

class Frame:
    def __init__(self):
        self.die = None
        self.core = None
        self.macros = []
        self.macro_pins = []


def read_data(path, kinds):
    """Frame lines and the lines of the given kinds; the file must be whole"""
    frame = Frame()
    lines = collections.defaultdict(list)
    scale = None
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "end":
                ended = True
            elif kind == "dbu":
                scale = 1.0 / int(fields[1])
            elif kind in ("die", "core"):
                setattr(frame, kind, [int(value) * scale for value in fields[1:5]])
            elif kind == "macro":
                frame.macros.append((fields[1], [int(value) * scale for value in fields[2:6]]))
            elif kind == "macro_pin":
                frame.macro_pins.append([int(value) * scale for value in fields[1:5]])
            elif kind in kinds:
                lines[kind].append(fields[1:])
            else:
                sys.exit(f"run_pictures: {path} line {number}: unknown line '{line.strip()}'")
    if not ended or frame.die is None:
        sys.exit(f"run_pictures: {path} is incomplete, the data dump did not finish")
    return frame, lines, scale


def bank_of(name):
    found = re.match(r"g_bank\\?\[(\d+)\\?\]", name)
    return int(found.group(1)) if found else None


def unit_of(name):
    bank = bank_of(name)
    if bank is not None:
        return "bank_odd" if bank % 2 else "bank_even"
    head = name.split(".")[0]
    if head in ("u_register_port", "u_register_file"):
        return "register"
    if head in UNIT_COLOURS:
        return head
    if "." in name:
        return "other"
    return None


def macro_label(name):
    bank = bank_of(name)
    if bank is not None:
        return [f"bank {bank}", "data" if "data_sram" in name else "tag"]
    parts = name.split(".")
    return [parts[0][2:].split("_")[-1], parts[1][2:]]


def draw_frame(canvas, frame, pins=False, labels=True):
    canvas.frame(*frame.die, 0x000000)
    canvas.frame(*frame.core, 0x909090)
    for name, box in frame.macros:
        canvas.box(*box, MACRO_FILL, MACRO_FRAME, False, 1)
    if pins:
        for box in frame.macro_pins:
            canvas.box(*box, PIN_COLOUR)
    if labels:
        for name, box in frame.macros:
            y = box[3] - 12 / canvas.scale
            for line in macro_label(name):
                canvas.text(box[0] + 3 / canvas.scale, y, line, 9, MACRO_FRAME)
                y -= 13 / canvas.scale


def layout_canvas(frame, width, panel):
    """Canvas with the die at the origin, a title band and a legend panel to its right"""
    canvas = Canvas()
    die_width, die_height = frame.die[2], frame.die[3]
    total = die_width + panel
    canvas.scale = width / total
    title = 30 / canvas.scale
    box = db.DBox(-4 / canvas.scale, 0, total, die_height + title)
    return canvas, box


def legend_entry(canvas, x, y, colour, label, frame=None):
    size = 12 / canvas.scale
    canvas.box(x, y, x + size, y + size, colour, frame)
    canvas.text(x + 1.6 * size, y + 0.1 * size, label, 12)
    return y - 1.7 * size


def title(canvas, frame, string):
    canvas.title = string
    canvas.text(0, frame.die[3] + 10 / canvas.scale, string, 16)


# ------------------------------------------------------------------------------
# Placement by unit
# ------------------------------------------------------------------------------

def cell_units(instances):
    """Unit of every cell, from its name or else from most of its neighbours"""
    units = [unit_of(fields[1]) for fields in instances]
    nets = collections.defaultdict(list)
    for index, fields in enumerate(instances):
        for net in fields[6:]:
            nets[net].append(index)
    unknown = [index for index, unit in enumerate(units) if unit is None]
    for _round in range(12):
        assigned = {}
        for index in unknown:
            votes = collections.Counter()
            for net in instances[index][6:]:
                for other in nets[net]:
                    if units[other] is not None:
                        votes[units[other]] += 1
            if votes:
                assigned[index] = votes.most_common(1)[0][0]
        if not assigned:
            break
        for index, unit in assigned.items():
            units[index] = unit
        unknown = [index for index in unknown if units[index] is None]
    named = len(instances) - sum(1 for fields in instances if unit_of(fields[1]) is None)
    return [unit or "other" for unit in units], named, len(unknown)


def unit_map(frame, instances, units, step):
    """Boxes of step um, each in the colour of the unit with most cell area"""
    columns = math.ceil(frame.die[2] / step)
    rows = math.ceil(frame.die[3] / step)
    area = collections.defaultdict(collections.Counter)
    for fields, unit in zip(instances, units):
        if fields[0] != "cell":
            continue
        x0, y0, x1, y1 = fields[2:6]
        column = int((x0 + x1) / 2 / step)
        row = int((y0 + y1) / 2 / step)
        area[(column, row)][unit] += (x1 - x0) * (y1 - y0)
    runs = []
    for row in range(rows):
        start, current = None, None
        for column in range(columns + 1):
            counts = area.get((column, row))
            unit = counts.most_common(1)[0][0] if counts else None
            if unit != current:
                if current is not None:
                    runs.append((current, start * step, row * step, column * step, (row + 1) * step))
                start, current = column, unit
    return runs


def placement_instances(frame_lines, scale):
    instances = []
    for fields in frame_lines["inst"]:
        kind, name = fields[0], fields[1]
        box = [int(value) * scale for value in fields[2:6]]
        instances.append([kind, name, *box, *fields[6:]])
    return instances


def blend(colour, share):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    mixed = [round(value * share + 255 * (1 - share)) for value in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


def draw_placement(args):
    frame, lines, scale = read_data(args.data, {"inst"})
    instances = placement_instances(lines, scale)
    units, named, unreached = cell_units(instances)
    canvas, box = layout_canvas(frame, args.width, 150)
    for unit, x0, y0, x1, y1 in unit_map(frame, instances, units, 1.0):
        canvas.box(x0, y0, x1, y1, UNIT_COLOURS[unit])
    draw_frame(canvas, frame)

    # Clock cells, hold cells and clock gates over the units
    counts = collections.Counter(fields[0] for fields in instances)
    for kind, colour, least in (("hold", HOLD_COLOUR, 0.7), ("clock", CLOCK_COLOUR, 0.7), ("gate", GATE_COLOUR, 1.8)):
        for fields in instances:
            if fields[0] != kind:
                continue
            x0, y0, x1, y1 = fields[2:6]
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            half_width = max(x1 - x0, least) / 2
            half_height = max(y1 - y0, least) / 2
            canvas.box(x - half_width, y - half_height, x + half_width, y + half_height, colour)

    # Bank numbers at the median of each bank's named cells
    places = collections.defaultdict(list)
    for fields in instances:
        bank = bank_of(fields[1])
        if bank is not None:
            places[bank].append(((fields[2] + fields[4]) / 2, (fields[3] + fields[5]) / 2))
    for bank, points in sorted(places.items()):
        x = sorted(point[0] for point in points)[len(points) // 2]
        y = sorted(point[1] for point in points)[len(points) // 2]
        label = f"bank {bank}"
        half_width = canvas.text_width(label, 18) / 2 + 6 / canvas.scale
        half_height = 15 / canvas.scale
        canvas.box(x - half_width, y - half_height, x + half_width, y + half_height, 0xffffff, 0x000000)
        canvas.text(x - half_width + 6 / canvas.scale, y - 9 / canvas.scale, label, 18)

    title(canvas, frame, f"Run {args.run.upper()}: placement by unit, clock and hold cells")
    x = frame.die[2] + 6 / canvas.scale
    y = frame.die[3] - 14 / canvas.scale
    unit_counts = collections.Counter(unit for fields, unit in zip(instances, units) if fields[0] == "cell")
    for key, label, colour in UNITS:
        y = legend_entry(canvas, x, y, colour, f"{label} {unit_counts[key]}")
    y -= 8 / canvas.scale
    y = legend_entry(canvas, x, y, CLOCK_COLOUR, f"clock buffer, inverter {counts['clock']}")
    y = legend_entry(canvas, x, y, GATE_COLOUR, f"clock gate {counts['gate']}")
    y = legend_entry(canvas, x, y, HOLD_COLOUR, f"hold buffer {counts['hold']}")
    y = legend_entry(canvas, x, y, MACRO_FILL, "macro", MACRO_FRAME)
    y -= 8 / canvas.scale
    for line in ("Unit by cell area per 1 um,", "cells without a unit in their", "name take their neighbours'"):
        canvas.text(x, y, line, 11)
        y -= 16 / canvas.scale
    canvas.save(args.out, box, args.width)
    print(f"run_pictures: {len(instances)} cells, {named} named by unit, "
          f"{len(instances) - named - unreached} by neighbours, {unreached} unreached")
    for key, label, _colour in UNITS:
        print(f"run_pictures: unit {label} {unit_counts[key]} cells")


# ------------------------------------------------------------------------------
# Router markers
# ------------------------------------------------------------------------------

def read_markers(path):
    """Type, layer and box of every marker of a detailed router DRC report"""
    markers = []
    kind = None
    pattern = re.compile(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("violation type:"):
                if kind is not None:
                    sys.exit(f"run_pictures: {path} line {number}: the marker before has no box")
                kind = text.split(":", 1)[1].strip()
            elif text.startswith(("srcs:", "comment:")) or not text:
                continue
            elif (found := pattern.match(text)) and kind is not None:
                box = [float(value) for value in found.groups()[:4]]
                markers.append((kind, found.group(5), box))
                kind = None
            else:
                sys.exit(f"run_pictures: {path} line {number}: unparsed '{text}'")
    if kind is not None:
        sys.exit(f"run_pictures: {path} ends inside a marker")
    return markers


def marker_class(kind, layer):
    group = DRC_TYPES.get(kind)
    if group is None:
        sys.exit(f"run_pictures: marker type '{kind}' has no class")
    for index, (_label, class_group, layers, _colour) in enumerate(MARKER_CLASSES):
        if class_group == group and (layers is None or layer in layers):
            return index
    sys.exit(f"run_pictures: marker '{kind}' on {layer} has no class")


def regions(frame):
    """Bank channels, centre band and north band, named boxes in um"""
    data = {}
    tag = {}
    north = frame.core[3]
    for name, box in frame.macros:
        bank = bank_of(name)
        if bank is None:
            north = min(north, box[1])
        else:
            (data if "data_sram" in name else tag)[bank] = box
    found = []
    top = max(box[3] for box in tag.values())
    for bank in sorted(data):
        if bank % 2 == 0 and bank + 1 in data:
            found.append((f"channel of banks {bank} and {bank + 1}", [data[bank][2], frame.core[1], data[bank + 1][0], top]))
    found.append(("centre band", [frame.core[0], top, frame.core[2], north]))
    found.append(("north band", [frame.core[0], north, frame.core[2], frame.core[3]]))
    return found


def free_area(region, macros):
    """Area of a region less the macros in it, in um2"""
    area = (region[2] - region[0]) * (region[3] - region[1])
    for _name, box in macros:
        width = min(region[2], box[2]) - max(region[0], box[0])
        height = min(region[3], box[3]) - max(region[1], box[1])
        if width > 0 and height > 0:
            area -= width * height
    return area


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def near(point, boxes, distance):
    return any(box[0] - distance <= point[0] <= box[2] + distance and box[1] - distance <= point[1] <= box[3] + distance
               for box in boxes)


def draw_markers(args):
    frame, lines, scale = read_data(args.data, {"inst"})
    markers = read_markers(args.drc)
    if not markers:
        sys.exit(f"run_pictures: {args.drc} holds no markers")
    instances = placement_instances(lines, scale)
    units, _named, _unreached = cell_units(instances)
    layers = sorted({layer for _kind, layer, _box in markers}, key=lambda name: (name[0] != "M", name))
    kinds = sorted({kind for kind, _layer, _box in markers})
    table_rows = len(kinds) + 3
    canvas, box = layout_canvas(frame, args.width, 150)
    box = db.DBox(box.left, -table_rows * 17 / canvas.scale - 8 / canvas.scale, box.right, box.top)

    # Placement, faded
    for unit, x0, y0, x1, y1 in unit_map(frame, instances, units, 2.0):
        canvas.box(x0, y0, x1, y1, blend(UNIT_COLOURS[unit], 0.25))
    draw_frame(canvas, frame, pins=True)
    for name, region in regions(frame):
        canvas.frame(*region, 0x505050, 2)
        canvas.text(region[0] + 3 / canvas.scale, region[1] + 4 / canvas.scale, name, 10, 0x303030)

    # Markers, at least 1.2 um so that each shows
    classes = collections.defaultdict(list)
    for kind, layer, marker in markers:
        classes[marker_class(kind, layer)].append(marker)
    for index, (_label, _group, _layers, colour) in enumerate(MARKER_CLASSES):
        for x0, y0, x1, y1 in classes[index]:
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            half_width = max(x1 - x0, 1.2) / 2
            half_height = max(y1 - y0, 1.2) / 2
            canvas.box(x - half_width, y - half_height, x + half_width, y + half_height, colour)

    title(canvas, frame, f"Run {args.run.upper()}: detailed router markers, {len(markers)} in all")
    x = frame.die[2] + 6 / canvas.scale
    y = frame.die[3] - 14 / canvas.scale
    for index in reversed(range(len(MARKER_CLASSES))):
        label, _group, _layers, colour = MARKER_CLASSES[index]
        y = legend_entry(canvas, x, y, colour, f"{label} {len(classes[index])}")
    y = legend_entry(canvas, x, y, PIN_COLOUR, "macro signal pin")

    # Density inset, 10 um bins
    step = 10.0
    inset = 0.40
    density = collections.Counter()
    for _kind, _layer, (x0, y0, x1, y1) in markers:
        density[(int((x0 + x1) / 2 / step), int((y0 + y1) / 2 / step))] += 1
    peak = max(density.values())
    limits = [1, 5, 10, 20, 40, 80, 160, 320]
    origin_y = y - 8 / canvas.scale - frame.die[3] * inset
    canvas.text(x, y - 4 / canvas.scale, f"markers per 10 um square, peak {peak}", 11)
    origin_y -= 14 / canvas.scale
    for (column, row), count in density.items():
        level = sum(1 for limit in limits if count >= limit) - 1
        canvas.box(x + column * step * inset, origin_y + row * step * inset,
                   x + min((column + 1) * step, frame.die[2]) * inset, origin_y + min((row + 1) * step, frame.die[3]) * inset,
                   HEAT[level + 1])
    for _name, macro in frame.macros:
        canvas.frame(*[origin_y + value * inset if axis % 2 else x + value * inset for axis, value in enumerate(macro)], MACRO_FRAME)
    canvas.frame(x, origin_y, x + frame.die[2] * inset, origin_y + frame.die[3] * inset, 0x000000)
    key_y = origin_y - 18 / canvas.scale
    key_x = x
    for level, limit in enumerate(limits):
        canvas.box(key_x, key_y, key_x + 10 / canvas.scale, key_y + 10 / canvas.scale, HEAT[level + 1], 0x808080)
        canvas.text(key_x, key_y - 14 / canvas.scale, str(limit), 9)
        key_x += 30 / canvas.scale

    # Counts by type and layer
    table = collections.Counter((kind, layer) for kind, layer, _box in markers)
    header = f"{'type':<24}" + "".join(f"{layer:>7}" for layer in layers) + f"{'all':>8}"
    rows = [header]
    for kind in kinds:
        rows.append(f"{kind:<24}" + "".join(f"{table[(kind, layer)] or '-':>7}" for layer in layers)
                    + f"{sum(table[(kind, layer)] for layer in layers):>8}")
    rows.append(f"{'all':<24}" + "".join(f"{sum(table[(kind, layer)] for kind in kinds):>7}" for layer in layers)
                + f"{len(markers):>8}")
    y = -20 / canvas.scale
    for row in rows:
        canvas.text(0, y, row, 11)
        y -= 17 / canvas.scale
    canvas.save(args.out, box, args.width)

    # Where the markers lie
    print(f"run_pictures: {len(markers)} markers in {args.drc}")
    for row in rows:
        print(f"run_pictures: {row}")
    named_regions = regions(frame)
    centres = [((x0 + x1) / 2, (y0 + y1) / 2) for _kind, _layer, (x0, y0, x1, y1) in markers]
    for name, region in named_regions:
        count = sum(1 for point in centres if inside(point, region))
        area = free_area(region, frame.macros)
        print(f"run_pictures: {name} ({region[0]:.0f}, {region[1]:.0f}) to ({region[2]:.0f}, {region[3]:.0f}): "
              f"{count} markers, {1000 * count / area:.1f} per 1000 um2 outside macros")
    for index, (label, _group, _layers, _colour) in enumerate(MARKER_CLASSES):
        points = [((x0 + x1) / 2, (y0 + y1) / 2) for x0, y0, x1, y1 in classes[index]]
        if not points:
            continue
        shares = [f"{name} {sum(1 for point in points if inside(point, region))}" for name, region in named_regions]
        pins = sum(1 for point in points if near(point, frame.macro_pins, 5.0))
        print(f"run_pictures: {label}: {len(points)}, {', '.join(shares)}, within 5 um of a macro pin {pins}")

    # Markers and cells within 5 um of a clock gate
    gates = collections.defaultdict(list)
    for fields in instances:
        if fields[0] == "gate":
            centre = ((fields[2] + fields[4]) / 2, (fields[3] + fields[5]) / 2)
            gates[(int(centre[0] // 5), int(centre[1] // 5))].append(centre)

    def beside_gate(point):
        column, row = int(point[0] // 5), int(point[1] // 5)
        return any(abs(gate[0] - point[0]) <= 5 and abs(gate[1] - point[1]) <= 5
                   for step_x in (-1, 0, 1) for step_y in (-1, 0, 1) for gate in gates[(column + step_x, row + step_y)])

    logic = [((fields[2] + fields[4]) / 2, (fields[3] + fields[5]) / 2) for fields in instances if fields[0] == "cell"]
    print(f"run_pictures: within 5 um of a clock gate: {sum(1 for point in centres if beside_gate(point))} "
          f"of {len(centres)} markers, {sum(1 for point in logic if beside_gate(point))} of {len(logic)} cells")
    for index, (label, _group, _layers, _colour) in enumerate(MARKER_CLASSES):
        points = [((x0 + x1) / 2, (y0 + y1) / 2) for x0, y0, x1, y1 in classes[index]]
        if points:
            print(f"run_pictures: {label} within 5 um of a clock gate: "
                  f"{sum(1 for point in points if beside_gate(point))} of {len(points)}")

    # Unit under each marker, from the 2 um map, against the unit's cells
    owner = {}
    for unit, x0, y0, x1, y1 in unit_map(frame, instances, units, 2.0):
        for column in range(round(x0 / 2.0), round(x1 / 2.0)):
            owner[(column, round(y0 / 2.0))] = unit
    under = collections.Counter(owner.get((int(x / 2.0), int(y / 2.0)), "none") for x, y in centres)
    cells = collections.Counter(unit for fields, unit in zip(instances, units) if fields[0] == "cell")
    for key, label, _colour in UNITS:
        print(f"run_pictures: over {label}: {under[key]} markers, "
              f"{1000 * under[key] / max(cells[key], 1):.0f} per 1000 cells")
    print(f"run_pictures: over no cell: {under['none']} markers")
    ranked = sorted(density.items(), key=lambda item: -item[1])[:8]
    print("run_pictures: densest 10 um squares " + ", ".join(f"({column * 10}, {row * 10}) {count}"
                                                         for (column, row), count in ranked))


# ------------------------------------------------------------------------------
# Global-route congestion
# ------------------------------------------------------------------------------

def blocks(cells, size, share=0.0):
    """Mean usage of the gcells whose centres fall in each square of the given
    size, for squares with at least the given share of their gcells"""
    sums = collections.defaultdict(float)
    counts = collections.Counter()
    for x0, y0, x1, y1, value in cells:
        key = (int((x0 + x1) / 2 / size), int((y0 + y1) / 2 / size))
        sums[key] += value
        counts[key] += 1
    full = max(counts.values())
    return {key: sums[key] / counts[key] for key in sums if counts[key] >= share * full}


def draw_congestion(args):
    frame, lines, scale = read_data(args.data, {"gcell"})
    everything = collections.defaultdict(list)
    for fields in lines["gcell"]:
        x0, y0, x1, y1 = (int(field) * scale for field in fields[1:5])
        capacity, usage = float(fields[5]), float(fields[6])
        value = 100.0 * usage / capacity if capacity > 0 else 100.0
        covered = any(inside(((x0 + x1) / 2, (y0 + y1) / 2), box) for _name, box in frame.macros)
        everything[fields[0]].append((x0, y0, x1, y1, value, covered))

    # Where most gcells over the macros are full, the layer is taken as blocked
    # there and those gcells are left out of the map and its figures.
    by_layer = {}
    blocked = collections.Counter()
    for name, cells in everything.items():
        over = sorted(cell[4] for cell in cells if cell[5])
        closed = bool(over) and over[len(over) // 2] >= 95
        by_layer[name] = [cell[:5] for cell in cells if not (closed and cell[5])]
        blocked[name] = len(cells) - len(by_layer[name])
    if not by_layer:
        sys.exit(f"run_pictures: {args.data} holds no congestion map")
    names = sorted(by_layer, key=lambda name: int(name[1:]))
    columns = 3
    die_width, die_height = frame.die[2], frame.die[3]
    gap = 0.08 * die_width
    total = columns * die_width + (columns - 1) * gap
    canvas = Canvas()
    canvas.scale = args.width / total
    label = 22 / canvas.scale
    rows = math.ceil(len(names) / columns)
    limits = [10, 20, 30, 40, 50, 60, 70, 80, 90]
    overflow = 0x3f007d

    def colour(value):
        if value > 100:
            return overflow
        level = sum(1 for limit in limits if value >= limit)
        return HEAT[level - 1] if level else None

    summary = []
    for place, name in enumerate(names):
        origin_x = (place % columns) * (die_width + gap)
        origin_y = (rows - 1 - place // columns) * (die_height + label + gap / 2)
        for (column, row), value in blocks(by_layer[name], args.block).items():
            if colour(value) is not None:
                canvas.box(origin_x + column * args.block, origin_y + row * args.block,
                           origin_x + min((column + 1) * args.block, die_width),
                           origin_y + min((row + 1) * args.block, die_height), colour(value))
        for _macro, box in frame.macros:
            shifted = (origin_x + box[0], origin_y + box[1], origin_x + box[2], origin_y + box[3])
            if blocked[name]:
                canvas.box(*shifted, MACRO_FILL, MACRO_FRAME)
            else:
                canvas.frame(*shifted, MACRO_FRAME)
        canvas.frame(origin_x, origin_y, origin_x + die_width, origin_y + die_height, 0x000000)
        values = [cell[4] for cell in by_layer[name]]
        mean = sum(values) / len(values)
        hot = sum(1 for value in values if value >= 90)
        over = sum(1 for value in values if value > 100)
        canvas.text(origin_x, origin_y + die_height + 6 / canvas.scale,
                    f"{name}: mean {mean:.0f}%, peak {max(values):.0f}%, {hot} gcells at >= 90%", 11)
        summary.append((name, len(values), mean, max(values), hot, over, blocked[name]))

    canvas.title = f"Run {args.run.upper()}: global-route usage over capacity, mean per {args.block:g} um square"
    canvas.text(0, (rows - 1) * (die_height + label + gap / 2) + die_height + label + 8 / canvas.scale, canvas.title, 16)
    key_y = -30 / canvas.scale
    key_x = 0.0
    canvas.text(key_x, key_y, "usage at least", 12)
    key_x += 180 / canvas.scale
    for level, limit in enumerate(limits):
        canvas.box(key_x, key_y, key_x + 24 / canvas.scale, key_y + 12 / canvas.scale, HEAT[level], 0x808080)
        canvas.text(key_x, key_y - 16 / canvas.scale, f"{limit}%", 11)
        key_x += 40 / canvas.scale
    canvas.box(key_x, key_y, key_x + 24 / canvas.scale, key_y + 12 / canvas.scale, overflow, 0x808080)
    canvas.text(key_x, key_y - 16 / canvas.scale, "over 100%", 11)
    key_x += 110 / canvas.scale
    canvas.box(key_x, key_y, key_x + 24 / canvas.scale, key_y + 12 / canvas.scale, MACRO_FILL, MACRO_FRAME)
    canvas.text(key_x + 32 / canvas.scale, key_y, "macro, layer blocked", 12)
    top = rows * (die_height + label + gap / 2) + 30 / canvas.scale
    box = db.DBox(-4 / canvas.scale, key_y - 24 / canvas.scale, total + 4 / canvas.scale, top)
    canvas.save(args.out, box, args.width)

    for name, gcells, mean, peak, hot, over, under_macros in summary:
        print(f"run_pictures: {name} {gcells} gcells, mean {mean:.1f}%, peak {peak:.1f}%, "
              f"{hot} at 90% or more, {over} over 100%, {under_macros} blocked by macros")
    for name in names:
        ranked = sorted(blocks(by_layer[name], 10.0, 0.5).items(), key=lambda item: -item[1])[:6]
        print(f"run_pictures: {name} hottest 10 um squares " + ", ".join(
            f"({column * 10}, {row * 10}) {value:.0f}%" for (column, row), value in ranked))


# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------

def draw_clock(args):
    frame, lines, scale = read_data(args.data, {"sink"})
    sinks = []
    for kind, clock, x, y, early, late, gate, name in lines["sink"]:
        sinks.append((kind, clock, int(x) * scale, int(y) * scale, float(early), float(late), gate, name))
    if not sinks:
        sys.exit(f"run_pictures: {args.data} holds no clock sinks")
    canvas, box = layout_canvas(frame, args.width, 150)
    draw_frame(canvas, frame)

    # The colour scale spans the main clock's sinks, 1st to 99th percentile
    main_clock = collections.Counter(sink[1] for sink in sinks).most_common(1)[0][0]
    lates = sorted(sink[5] for sink in sinks if sink[1] == main_clock)
    low = lates[int(0.01 * (len(lates) - 1))]
    high = lates[int(0.99 * (len(lates) - 1))]
    step = (high - low) / len(ARRIVAL)
    other_clock = 0x909090

    def colour(clock, late):
        if clock != main_clock:
            return other_clock
        return ARRIVAL[min(len(ARRIVAL) - 1, max(0, int((late - low) / step)))]

    # Flops first, gates and SRAM clock pins on top with a frame
    sizes = {"flop": 1.0, "gate": 2.2, "sram": 4.0}
    for kind in ("flop", "gate", "sram"):
        for sink_kind, clock, x, y, _early, late, _gate, _name in sinks:
            if sink_kind != kind:
                continue
            half = sizes[kind] / 2
            frame_colour = None if kind == "flop" else 0x000000
            canvas.box(x - half, y - half, x + half, y + half, colour(clock, late), frame_colour)

    title(canvas, frame, f"Run {args.run.upper()}: clock arrival at the sinks, slow corner, propagated")
    x = frame.die[2] + 6 / canvas.scale
    y = frame.die[3] - 14 / canvas.scale
    canvas.text(x, y, f"{main_clock} late arrival, rise", 12)
    y -= 20 / canvas.scale
    for index in reversed(range(len(ARRIVAL))):
        lower = low + index * step
        if index == len(ARRIVAL) - 1:
            label = f"{lower:.0f} ps and later"
        elif index == 0:
            label = f"before {lower + step:.0f} ps"
        else:
            label = f"{lower:.0f} to {lower + step:.0f} ps"
        y = legend_entry(canvas, x, y, ARRIVAL[index], label)
    others = [sink for sink in sinks if sink[1] != main_clock]
    if others:
        names = ", ".join(sorted({sink[1] for sink in others}))
        y = legend_entry(canvas, x, y, other_clock,
                         f"{names}, {min(sink[5] for sink in others):.0f} to {max(sink[5] for sink in others):.0f} ps")
    y -= 8 / canvas.scale
    counts = collections.Counter(sink[0] for sink in sinks)
    y = legend_entry(canvas, x, y, 0x808080, f"flop {counts['flop']}")
    y = legend_entry(canvas, x, y, 0xffffff, f"clock gate {counts['gate']}", 0x000000)
    y = legend_entry(canvas, x, y, 0xffffff, f"SRAM clock pin {counts['sram']}", 0x000000)
    y -= 8 / canvas.scale
    for label, selected in (("gated flops", [sink for sink in sinks if sink[0] == "flop" and sink[6] != "-"]),
                            ("free-running", [sink for sink in sinks if sink[0] == "flop" and sink[6] == "-"
                                              and sink[1] == main_clock]),
                            ("clock gates", [sink for sink in sinks if sink[0] == "gate"]),
                            ("SRAM clocks", [sink for sink in sinks if sink[0] == "sram"])):
        if selected:
            values = sorted(sink[5] for sink in selected)
            canvas.text(x, y, f"{label} {len(values)}, median {values[len(values) // 2]:.0f} ps", 11)
            y -= 16 / canvas.scale
    canvas.save(args.out, box, args.width)

    # Arrival by clock, kind, gating and unit
    def report(label, selected):
        if not selected:
            return
        values = sorted(sink[5] for sink in selected)
        print(f"run_pictures: {label}: {len(values)} sinks, late arrival {values[0]:.1f} to {values[-1]:.1f} ps, "
              f"median {values[len(values) // 2]:.1f} ps")

    print(f"run_pictures: colour scale {low:.1f} to {high:.1f} ps in {len(ARRIVAL)} steps")
    for clock in sorted({sink[1] for sink in sinks}):
        of_clock = [sink for sink in sinks if sink[1] == clock]
        report(f"{clock}", of_clock)
        for kind in ("flop", "gate", "sram"):
            report(f"{clock} {kind}", [sink for sink in of_clock if sink[0] == kind])
        report(f"{clock} flop behind a clock gate", [sink for sink in of_clock if sink[0] == "flop" and sink[6] != "-"])
        report(f"{clock} flop on the free-running tree", [sink for sink in of_clock if sink[0] == "flop" and sink[6] == "-"])
        for key, label, _colour in UNITS:
            report(f"{clock} {label}", [sink for sink in of_clock if (unit_of(sink[7]) or "other") == key])
        for bank in range(8):
            report(f"{clock} bank {bank}", [sink for sink in of_clock if bank_of(sink[7]) == bank])
    gates = collections.Counter(sink[6] for sink in sinks if sink[6] != "-")
    print(f"run_pictures: {len(gates)} clock gates drive sinks")


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("picture", choices=["placement", "markers", "congestion", "clock"])
    parser.add_argument("--run", required=True)
    parser.add_argument("--data", required=True)
    parser.add_argument("--drc")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--block", type=float, default=2.0, help="congestion square, um")
    args = parser.parse_args()
    if args.picture == "markers" and not args.drc:
        parser.error("markers needs --drc")
    {"placement": draw_placement, "markers": draw_markers, "congestion": draw_congestion,
     "clock": draw_clock}[args.picture](args)


if __name__ == "__main__":
    main()
