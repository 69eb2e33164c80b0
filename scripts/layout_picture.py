#!/usr/bin/env python3
# ============================================================================
# layout_picture.py    Layout picture by unit with the clock trunk
# ============================================================================

import argparse
import os
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import numpy as np

UNITS = [
    ("u_collect", "COLLECT", (0, 114, 178)),
    ("u_snoop", "SNOOP", (213, 94, 0)),
    ("u_mwrite", "MWRITE", (204, 121, 167)),
    ("u_match", "MATCH", (0, 158, 115)),
    ("u_vbuf", "VBUF", (235, 215, 40)),
    ("u_intake", "INTAKE", (86, 180, 233)),
    ("other", "OTHER", (150, 150, 150)),
]
OTHER = len(UNITS) - 1
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
MACRO_FILL = (245, 245, 245)
MACRO_EDGE = (60, 60, 60)

# Nets with more loads than this are enables, resets and scan controls. They
# say nothing about the unit of a cell, so they are left out of the spread.
SPREAD_FANOUT = 24

# A root drawn as lines to each load up to this count, else to their centre
STAR_LOADS = 16

TRUNK_NAME = re.compile(r"^clkbuf_(input|trunk_\w+|(spread_gates|gates|registers)_(west|channel|east))$")

GLYPHS = {
    "A": "01110 10001 10001 11111 10001 10001 10001",
    "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110",
    "D": "11100 10010 10001 10001 10001 10010 11100",
    "E": "11111 10000 10000 11110 10000 10000 11111",
    "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111",
    "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110",
    "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 10001 11001 10101 10011 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000",
    "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010",
    "X": "10001 10001 01010 00100 01010 10001 10001",
    " ": "00000 00000 00000 00000 00000 00000 00000",
}


class DumpError(Exception):
    pass


# ----------------------------------------------------------------------------
# Dump
# ----------------------------------------------------------------------------

def read_dump(path):
    dump = {"cells": {}, "macros": [], "nets": [], "clocks": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            try:
                if kind in ("die", "core"):
                    dump[kind] = tuple(float(value) for value in fields[1:5])
                elif kind == "macro":
                    dump["macros"].append(tuple(float(value) for value in fields[2:6]))
                elif kind == "cell":
                    dump["cells"][int(fields[1])] = (fields[2], tuple(float(value) for value in fields[3:7]))
                elif kind == "net":
                    dump["nets"].append([int(value) for value in fields[1:]])
                elif kind == "clock":
                    values = [float(value) for value in fields[3:]]
                    if len(values) < 4 or len(values) % 2:
                        raise ValueError("odd coordinate count")
                    dump["clocks"][fields[2]] = (fields[1], values[0:2], list(zip(values[2::2], values[3::2])))
                elif kind == "database":
                    dump["database"] = fields[1]
                elif kind == "end":
                    dump["end"] = tuple(int(value) for value in fields[1:4])
                else:
                    raise ValueError(f"unknown record {kind}")
            except (ValueError, IndexError) as error:
                raise DumpError(f"{path} line {number}: {error}")
    for key in ("die", "core", "end"):
        if key not in dump:
            raise DumpError(f"{path}: no {key} record")
    counts = (len(dump["cells"]), len(dump["nets"]), len(dump["clocks"]))
    if dump["end"] != counts:
        raise DumpError(f"{path}: cells, nets and clocks {counts} against {dump['end']} written")
    if not dump["cells"] or not dump["macros"]:
        raise DumpError(f"{path}: no cells or no macros")
    return dump


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

def unit_of_name(name):
    prefix = name.split(".", 1)[0]
    if prefix == name:
        return None
    for index, (unit, _, _) in enumerate(UNITS):
        if unit == prefix:
            return index
    return OTHER


def assign_units(dump):
    """Named cells keep their unit. Each unnamed cell takes the unit most
    common among its neighbours, spreading out one net at a time."""
    unit = {cell: unit_of_name(name) for cell, (name, _) in dump["cells"].items()}
    neighbours = defaultdict(list)
    for net in dump["nets"]:
        if len(net) - 1 > SPREAD_FANOUT:
            continue
        members = [cell for cell in net if cell in unit]
        for cell in members:
            neighbours[cell].extend(other for other in members if other != cell)

    open_cells = [cell for cell, value in unit.items() if value is None]
    while open_cells:
        found = {}
        for cell in open_cells:
            votes = Counter(unit[other] for other in neighbours[cell] if unit[other] is not None)
            if votes:
                found[cell] = votes.most_common(1)[0][0]
        if not found:
            break
        unit.update(found)
        open_cells = [cell for cell in open_cells if cell not in found]
    for cell in open_cells:
        unit[cell] = OTHER
    return unit


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

class Canvas:
    def __init__(self, dump, width):
        die = dump["die"]
        self.scale = width / (die[2] - die[0])
        self.origin = die
        self.width = width
        self.height = int(round((die[3] - die[1]) * self.scale))

    def x(self, value):
        return (value - self.origin[0]) * self.scale

    def y(self, value):
        return self.height - (value - self.origin[1]) * self.scale

    def box(self, box):
        left = int(np.floor(self.x(box[0])))
        right = int(np.ceil(self.x(box[2]))) - 1
        top = int(np.floor(self.y(box[3])))
        bottom = int(np.ceil(self.y(box[1]))) - 1
        return left, top, right, bottom


def cell_image(dump, units, canvas):
    """Cell area by unit in each pixel, mixed to one colour and faded
    toward white where the rows are sparse."""
    area = np.zeros((len(UNITS), canvas.height, canvas.width))
    for cell, (_, box) in dump["cells"].items():
        column = min(max(int(canvas.x((box[0] + box[2]) / 2)), 0), canvas.width - 1)
        row = min(max(int(canvas.y((box[1] + box[3]) / 2)), 0), canvas.height - 1)
        area[units[cell], row, column] += (box[2] - box[0]) * (box[3] - box[1])

    # Smooth over five pixels so that single cells do not speckle
    kernel = np.array([1.0, 4.0, 6.0, 4.0, 1.0]) / 16.0
    for axis in (1, 2):
        padded = np.pad(area, [(0, 0)] + [(2, 2) if index == axis else (0, 0) for index in (1, 2)], mode="edge")
        area = sum(weight * np.take(padded, range(shift, shift + area.shape[axis]), axis=axis)
                   for shift, weight in enumerate(kernel))

    total = area.sum(axis=0)
    colours = np.array([colour for _, _, colour in UNITS], dtype=float)
    mixed = np.einsum("uyx,uc->yxc", area, colours) / np.maximum(total, 1e-9)[..., None]
    density = total / (1.0 / canvas.scale) ** 2
    alpha = np.clip(density / 0.3, 0.0, 1.0)[..., None]
    return alpha * mixed + (1.0 - alpha) * np.array(WHITE, dtype=float)


def fill(image, left, top, right, bottom, colour):
    height, width = image.shape[:2]
    left, right = max(left, 0), min(right, width - 1)
    top, bottom = max(top, 0), min(bottom, height - 1)
    if left <= right and top <= bottom:
        image[top:bottom + 1, left:right + 1] = colour


def outline(image, left, top, right, bottom, colour, thickness, dash=0):
    for step in range(thickness):
        edges = [
            (left, top + step, right, top + step),
            (left, bottom - step, right, bottom - step),
            (left + step, top, left + step, bottom),
            (right - step, top, right - step, bottom),
        ]
        for x0, y0, x1, y1 in edges:
            if not dash:
                fill(image, x0, y0, x1, y1, colour)
                continue
            length = max(x1 - x0, y1 - y0)
            for start in range(0, length + 1, 2 * dash):
                if y0 == y1:
                    fill(image, x0 + start, y0, min(x0 + start + dash - 1, x1), y0, colour)
                else:
                    fill(image, x0, y0 + start, x0, min(y0 + start + dash - 1, y1), colour)


def line(image, start, end, colour, thickness):
    (x0, y0), (x1, y1) = start, end
    steps = int(max(abs(x1 - x0), abs(y1 - y0))) + 1
    half = thickness // 2
    for share in np.linspace(0.0, 1.0, steps + 1):
        x = int(round(x0 + share * (x1 - x0)))
        y = int(round(y0 + share * (y1 - y0)))
        fill(image, x - half, y - half, x - half + thickness - 1, y - half + thickness - 1, colour)


def marker(image, point, size, face, edge):
    x, y = int(round(point[0])), int(round(point[1]))
    half = size // 2
    fill(image, x - half, y - half, x - half + size - 1, y - half + size - 1, edge)
    if face != edge and size > 2:
        fill(image, x - half + 1, y - half + 1, x - half + size - 2, y - half + size - 2, face)


def text(image, string, x, y, size, colour):
    for character in string:
        glyph = np.array([int(bit) for bit in GLYPHS[character].replace(" ", "")], dtype=bool).reshape(7, 5)
        pixels = np.kron(glyph, np.ones((size, size), dtype=bool))
        region = image[y:y + 7 * size, x:x + 5 * size]
        region[pixels[:region.shape[0], :region.shape[1]]] = colour
        x += 6 * size


def columns_and_channel(dump):
    """Macros grouped into columns by their west edges, and the channel
    between the two columns over the height of both."""
    columns = []
    for box in sorted(dump["macros"]):
        if columns and abs(box[0] - columns[-1][0][0]) < 1.0:
            columns[-1].append(box)
        else:
            columns.append([box])
    if len(columns) != 2:
        raise DumpError(f"expected two macro columns, found {len(columns)}")
    west, east = columns
    channel = (max(box[2] for box in west), min(box[1] for box in dump["macros"]),
               min(box[0] for box in east), max(box[3] for box in dump["macros"]))
    return columns, channel


def draw(dump, units, width):
    canvas = Canvas(dump, width)
    size = max(1, round(width / 240))
    image = cell_image(dump, units, canvas)

    columns, channel = columns_and_channel(dump)
    for column in columns:
        for box in column:
            left, top, right, bottom = canvas.box(box)
            fill(image, left, top, right, bottom, MACRO_FILL)
            outline(image, left, top, right, bottom, MACRO_EDGE, size)
        left = canvas.box(column[0])[0]
        right = canvas.box(column[0])[2]
        top = min(canvas.box(box)[1] for box in column)
        bottom = max(canvas.box(box)[3] for box in column)
        outline(image, left - size, top - size, right + size, bottom + size, BLACK, size)
    left, top, right, bottom = canvas.box(channel)
    outline(image, left + size, top, right - size, bottom, WHITE, size)
    outline(image, left + size, top, right - size, bottom, BLACK, size, dash=3 * size)

    # Designed trunk and root nets, lines first and buffers over them
    nets = {driver: net for driver, net in dump["clocks"].items() if TRUNK_NAME.match(driver)}

    def point(xy):
        return canvas.x(xy[0]), canvas.y(xy[1])

    buffers = []
    for driver, (_, source, loads) in sorted(nets.items()):
        targets = loads
        if len(loads) > STAR_LOADS:
            targets = [(sum(x for x, _ in loads) / len(loads), sum(y for _, y in loads) / len(loads))]
        for target in targets:
            line(image, point(source), point(target), WHITE, 3 * size)
        buffers.append((driver, source, targets))
    for driver, source, targets in buffers:
        for target in targets:
            line(image, point(source), point(target), BLACK, size)
    for driver, source, targets in buffers:
        if driver.startswith("clkbuf_input") or driver.startswith("clkbuf_trunk"):
            marker(image, point(source), 5 * size, BLACK, BLACK)
        else:
            marker(image, point(source), 5 * size, WHITE, BLACK)
            for target in targets:
                marker(image, point(target), 2 * size, BLACK, BLACK)

    # Legend below the layout, three entries a row and the clock two a row
    entries = [(label, ("swatch", colour)) for _, label, colour in UNITS]
    entries += [("MACRO", ("macro", None)), ("CHANNEL", ("channel", None))]
    if nets:
        entries += [("CLOCK TRUNK", ("trunk", None)), ("CLOCK ROOT", ("root", None))]
    outline(image, 0, 0, width - 1, canvas.height - 1, MACRO_EDGE, size)
    places = [(index % 3 * (width // 3), index // 3) for index in range(9)]
    places += [(index % 2 * (width // 2), 3 + index // 2) for index in range(len(entries) - 9)]
    pitch = 10 * size
    rows = places[-1][1] + 1
    legend = np.full((rows * pitch + 6 * size, width, 3), 255.0)
    for (label, (kind, colour)), (column, row) in zip(entries, places):
        x = 2 * size + column
        y = 4 * size + row * pitch
        swatch = (x, y, x + 7 * size - 1, y + 7 * size - 1)
        if kind == "swatch":
            fill(legend, *swatch, colour)
        elif kind == "macro":
            fill(legend, *swatch, MACRO_FILL)
            outline(legend, *swatch, MACRO_EDGE, size)
        elif kind == "channel":
            outline(legend, *swatch, BLACK, size, dash=2 * size)
        elif kind == "trunk":
            line(legend, (x, y + 3 * size), (x + 6 * size, y + 3 * size), BLACK, size)
            marker(legend, (x + 2 * size, y + 3 * size), 5 * size, BLACK, BLACK)
        else:
            line(legend, (x + 2 * size, y + 3 * size), (x + 6 * size, y), BLACK, size)
            marker(legend, (x + 6 * size, y + size), 2 * size, BLACK, BLACK)
            marker(legend, (x + 2 * size, y + 3 * size), 5 * size, WHITE, BLACK)
        text(legend, label, x + 9 * size, y, size, BLACK)
    return np.concatenate([image, legend]).round().clip(0, 255).astype(np.uint8), nets


def write_png(path, image, source):
    raw = b"".join(b"\x00" + row.tobytes() for row in image)

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    header = struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)
    notes = [("Software", "scripts/layout_picture.py, make picture"), ("Source", source)]
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + b"".join(chunk(b"tEXt", f"{key}\0{value}".encode("latin-1")) for key, value in notes)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Layout picture by unit with the clock trunk")
    parser.add_argument("dump", help="dump written by flow/scripts/picture.tcl")
    parser.add_argument("png", help="picture to write; PNG_2x.png holds the double size")
    parser.add_argument("--width", type=int, default=240)
    arguments = parser.parse_args()
    try:
        dump = read_dump(arguments.dump)
        units = assign_units(dump)
        for width, path in ((arguments.width, arguments.png),
                            (2 * arguments.width, re.sub(r"\.png$", "", arguments.png) + "_2x.png")):
            image, nets = draw(dump, units, width)
            write_png(path, image, os.path.basename(dump.get("database", "unknown")))
            print(f"{path}: {image.shape[1]} by {image.shape[0]} pixels")
    except (DumpError, OSError) as error:
        sys.exit(f"layout_picture.py: {error}")

    counts = Counter(units.values())
    for index, (unit, _, _) in enumerate(UNITS):
        print(f"{unit:10s} {counts[index]:7d} cells")
    print(f"clock trunk: {', '.join(sorted(nets)) if nets else 'none (no designed tree in this database)'}")


if __name__ == "__main__":
    main()
