#!/usr/bin/env python3
# ============================================================================
# congestion_report.py    Global-route usage by macro column and layer
# ============================================================================

import os
import struct
import sys
import zlib

import numpy as np

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
WEST_MACROS = 4
EAST_MACROS = 5
REGIONS = ["west side", "west column", "channel", "east column", "east side", "core"]


class DumpError(Exception):
    pass


# ----------------------------------------------------------------------------
# Dump
# ----------------------------------------------------------------------------

def numbers(fields, count, kind, number):
    if len(fields) != count:
        raise DumpError(f"line {number}: expected {count} values, found {len(fields)}")
    try:
        return [kind(field) for field in fields]
    except ValueError:
        raise DumpError(f"line {number}: not a number in {' '.join(fields)}") from None


def read_dump(path):
    if not os.path.isfile(path):
        raise DumpError(f"{path} does not exist")
    dump = {"macros": {}, "layers": {}, "rows": {}}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if ended:
                raise DumpError(f"line {number}: text after the end line")
            key, values = fields[0], fields[1:]
            if key == "g":
                if len(values) != 6:
                    raise DumpError(f"line {number}: expected 6 values, found {len(values)}")
                dump["rows"].setdefault(values[0], []).append(
                    numbers(values[1:], 5, int, number))
            elif key == "database":
                dump["database"] = " ".join(values)
            elif key in ("die", "core"):
                dump[key] = numbers(values, 4, float, number)
            elif key in ("gridx", "gridy"):
                dump[key] = np.array(numbers(values, len(values), float, number))
            elif key == "macro":
                if len(values) != 6 or values[1] not in ("west", "east"):
                    raise DumpError(f"line {number}: bad macro line")
                dump["macros"][values[0]] = (values[1], numbers(values[2:], 4, float, number))
            elif key == "layer":
                if len(values) != 3 or values[1] not in ("horizontal", "vertical"):
                    raise DumpError(f"line {number}: bad layer line")
                dump["layers"][values[0]] = values[1]
            elif key == "end":
                ended = True
            else:
                raise DumpError(f"line {number}: unknown record {key}")
    if not ended:
        raise DumpError(f"{path} has no end line, so it is empty or cut short")
    for key in ("database", "die", "core", "gridx", "gridy"):
        if key not in dump:
            raise DumpError(f"{path} has no {key} line")
    return dump


def build_grids(dump):
    """Demand and capacity arrays [row, column] for each layer."""
    columns, rows = len(dump["gridx"]), len(dump["gridy"])
    if columns < 2 or rows < 2:
        raise DumpError(f"a gcell grid of {columns} by {rows} is too small")
    if (np.diff(dump["gridx"]) <= 0).any() or (np.diff(dump["gridy"]) <= 0).any():
        raise DumpError("the gcell grid lines do not rise")
    for found in (dump["layers"], dump["rows"]):
        if sorted(found) != LAYERS:
            raise DumpError(f"layers {' '.join(sorted(found))} found, {' '.join(LAYERS)} expected")
    west = [box for column, box in dump["macros"].values() if column == "west"]
    east = [box for column, box in dump["macros"].values() if column == "east"]
    if len(west) != WEST_MACROS or len(east) != EAST_MACROS:
        raise DumpError(f"expected {WEST_MACROS} west and {EAST_MACROS} east macros, "
                        f"found {len(west)} and {len(east)}")

    grids = {}
    for layer in LAYERS:
        values = np.array(dump["rows"][layer], dtype=np.int64)
        if len(values) != columns * rows:
            raise DumpError(f"{layer} has {len(values)} gcells, the grid {columns * rows}")
        x, y = values[:, 0], values[:, 1]
        if x.min() < 0 or x.max() >= columns or y.min() < 0 or y.max() >= rows:
            raise DumpError(f"{layer} has a gcell outside the grid")
        seen = np.zeros((rows, columns), dtype=bool)
        seen[y, x] = True
        if not seen.all():
            raise DumpError(f"{layer} repeats a gcell")
        tracks, usage, lost = (np.zeros((rows, columns), dtype=np.int64) for _ in range(3))
        tracks[y, x], usage[y, x], lost[y, x] = values[:, 2], values[:, 3], values[:, 4]
        if (tracks < 0).any() or (lost > tracks).any() or (lost > usage).any():
            raise DumpError(f"{layer} has a gcell with more tracks lost than it has or uses")

        # The value at a gcell belongs to the edge to its east neighbour on a
        # horizontal layer and its north neighbour on a vertical one, so the
        # last column or row has no edge and holds nothing the router used.
        edge = np.ones((rows, columns), dtype=bool)
        if dump["layers"][layer] == "horizontal":
            edge[:, -1] = False
        else:
            edge[-1, :] = False
        grids[layer] = {
            "direction": dump["layers"][layer],
            "edge": edge,
            "demand": np.where(edge, usage - lost, 0),
            "capacity": np.where(edge, tracks - lost, 0),
            "tracks": np.where(edge, tracks, 0),
        }
    return grids


# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

def bounding_box(boxes):
    return [min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes)]


def region_boxes(dump):
    west = bounding_box([box for column, box in dump["macros"].values() if column == "west"])
    east = bounding_box([box for column, box in dump["macros"].values() if column == "east"])
    core = dump["core"]
    if not core[0] < west[0] < west[2] < east[0] < east[2] < core[2]:
        raise DumpError("the macro columns do not stand west and east of a channel inside the core")
    return {
        "west side": [core[0], core[1], west[0], core[3]],
        "west column": west,
        "channel": [west[2], min(west[1], east[1]), east[0], max(west[3], east[3])],
        "east column": east,
        "east side": [east[2], core[1], core[2], core[3]],
        "core": core,
    }


def region_masks(dump, boxes):
    """Gcells whose centre lies in each region."""
    left = dump["gridx"]
    right = np.append(left[1:], dump["die"][2])
    bottom = dump["gridy"]
    top = np.append(bottom[1:], dump["die"][3])
    centre_x = ((left + right) / 2)[np.newaxis, :]
    centre_y = ((bottom + top) / 2)[:, np.newaxis]
    masks = {name: (centre_x >= box[0]) & (centre_x < box[2]) & (centre_y >= box[1]) & (centre_y < box[3])
             for name, box in boxes.items()}
    for name, mask in masks.items():
        if not mask.any():
            raise DumpError(f"the {name} holds no gcell centre")
    return masks


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def percent(demand, capacity):
    if capacity > 0:
        return f"{100.0 * demand / capacity:.1f}%"
    return "over" if demand > 0 else "-"


def region_figures(grid, mask):
    """Sums over the region, and per cut across it in the layer's direction."""
    mask = mask & grid["edge"]
    axis = 0 if grid["direction"] == "horizontal" else 1
    cut_demand = np.where(mask, grid["demand"], 0).sum(axis=axis)
    cut_capacity = np.where(mask, grid["capacity"], 0).sum(axis=axis)
    cut_tracks = np.where(mask, grid["tracks"], 0).sum(axis=axis)
    cuts = mask.any(axis=axis)
    count = max(int(cuts.sum()), 1)
    with np.errstate(divide="ignore", invalid="ignore"):
        cut_usage = np.where(cut_capacity > 0, cut_demand / np.maximum(cut_capacity, 1),
                             np.where(cut_demand > 0, np.inf, 0.0))
    peak = cut_usage[cuts].max() if cuts.any() else np.nan
    return {
        "demand": cut_demand.sum() / count,
        "capacity": cut_capacity.sum() / count,
        "tracks": cut_tracks.sum() / count,
        "usage": percent(cut_demand.sum(), cut_capacity.sum()),
        "peak": "over" if np.isinf(peak) else "-" if np.isnan(peak) else f"{100.0 * peak:.1f}%",
        "gcells": int(mask.sum()),
        "over": int((mask & (grid["demand"] > grid["capacity"])).sum()),
    }


def write_table(path, dump, grids, boxes, masks):
    width = dump["gridx"][1] - dump["gridx"][0]
    lines = [
        "Global-route usage by region and layer",
        "",
        f"Database   {dump['database']}",
        f"Gcells     {len(dump['gridx'])} by {len(dump['gridy'])}, {width:.3f} um",
        "",
        "Demand is the wires across one cut of the region in the layer's direction,",
        "capacity the tracks the router may use there (after its 25% derating, macros",
        "and straps), and full the tracks before any of that, each the mean over the",
        "region's cuts. Usage and peak are demand over capacity for the whole region",
        "and for its worst cut. Over counts the gcells where demand exceeds capacity.",
        "",
        f"{'Region':<12} {'Box (um)':<29}",
    ]
    for name in REGIONS:
        box = boxes[name]
        lines.append(f"{name:<12} {box[0]:6.1f} {box[1]:6.1f} {box[2]:6.1f} {box[3]:6.1f}")
    lines += ["", f"{'Region':<12} {'Layer':<5} {'Dir':<3} {'Demand':>8} {'Capacity':>9} {'Full':>8} "
              f"{'Usage':>7} {'Peak':>7} {'Gcells':>7} {'Over':>6}"]
    for name in REGIONS:
        for layer in LAYERS:
            grid = grids[layer]
            figures = region_figures(grid, masks[name])
            lines.append(
                f"{name:<12} {layer:<5} {grid['direction'][0].upper():<3} {figures['demand']:8.1f} "
                f"{figures['capacity']:9.1f} {figures['tracks']:8.1f} {figures['usage']:>7} "
                f"{figures['peak']:>7} {figures['gcells']:7d} {figures['over']:6d}")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Palette: twenty 5% steps, then over capacity, no capacity, outline and text
STEPS = 20
STOPS = [(0.0, (20, 30, 90)), (0.4, (30, 140, 170)), (0.7, (110, 200, 90)),
         (0.85, (250, 210, 40)), (1.0, (215, 40, 30))]
OVER, EMPTY, DARK, LIGHT, BACKGROUND = STEPS, STEPS + 1, STEPS + 2, STEPS + 3, STEPS + 4

# Glyphs of three by five pixels, rows top to bottom
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111",
    "3": "111001111001111", "4": "101101111001001", "5": "111100111001111",
    "6": "111100111101111", "7": "111001010010010", "8": "111101111101111",
    "9": "111101111001111", "%": "101001010100101", ">": "100010001010100",
    "-": "000000111000000", " ": "000000000000000", "M": "101111111101101",
    "W": "101101111111101", "O": "111101101101111", "R": "110101110101101",
    "S": "111100111001111", "T": "111010010010010",
}


def palette():
    colours = []
    for step in range(STEPS):
        value = (step + 0.5) / STEPS
        for (low, low_colour), (high, high_colour) in zip(STOPS, STOPS[1:]):
            if low <= value <= high:
                share = (value - low) / (high - low)
                colours.append(tuple(round(a + share * (b - a)) for a, b in zip(low_colour, high_colour)))
                break
    colours += [(230, 0, 230), (150, 150, 150), (0, 0, 0), (255, 255, 255), (255, 255, 255)]
    return bytes(value for colour in colours for value in colour)


def draw_text(image, text, x, y, scale, colour):
    for character in text:
        glyph = np.array([int(bit) for bit in GLYPHS[character]], dtype=bool).reshape(5, 3)
        pixels = np.kron(glyph, np.ones((scale, scale), dtype=bool))
        region = image[y:y + 5 * scale, x:x + 3 * scale]
        region[pixels] = colour
        x += 4 * scale


def draw_box(image, box, dump, scale, height):
    """Macro outline, dark outside and light inside, north up."""
    columns = np.searchsorted(dump["gridx"], [box[0], box[2]])
    rows = np.searchsorted(dump["gridy"], [box[1], box[3]])
    left, right = columns[0] * scale, columns[1] * scale - 1
    top, bottom = height - rows[1] * scale, height - rows[0] * scale - 1
    for inset, colour in ((0, DARK), (1, LIGHT)):
        image[top + inset, left + inset:right - inset + 1] = colour
        image[bottom - inset, left + inset:right - inset + 1] = colour
        image[top + inset:bottom - inset + 1, left + inset] = colour
        image[top + inset:bottom - inset + 1, right - inset] = colour


def usage_map(grids, layers):
    """Worst demand over capacity across the layers, NaN where none has an edge."""
    worst = None
    for layer in layers:
        grid = grids[layer]
        with np.errstate(divide="ignore", invalid="ignore"):
            usage = np.where(grid["capacity"] > 0, grid["demand"] / np.maximum(grid["capacity"], 1),
                             np.where(grid["demand"] > 0, np.inf, np.nan))
        usage[~grid["edge"]] = np.nan
        worst = usage if worst is None else np.fmax(worst, usage)
    return worst


def write_png(path, dump, grids, layers, title):
    usage = usage_map(grids, layers)
    indices = np.full(usage.shape, EMPTY, dtype=np.uint8)
    known = ~np.isnan(usage)
    indices[known] = np.minimum(np.minimum(usage[known], 1.0) * STEPS, STEPS - 1).astype(np.uint8)
    indices[known & (usage > 1.0)] = OVER

    rows, columns = usage.shape
    scale = max(1, round(720 / rows))
    height = rows * scale
    legend = 40
    image = np.full((height + legend, columns * scale), BACKGROUND, dtype=np.uint8)
    image[:height] = np.kron(indices[::-1], np.ones((scale, scale), dtype=np.uint8))
    for _, box in dump["macros"].values():
        draw_box(image, box, dump, scale, height)

    # Legend: the steps from 0 to 100%, then over capacity, then the title
    swatch = max(4, min(12, (columns * scale - 60) // (STEPS + 2)))
    top = height + 8
    for step in range(STEPS):
        image[top:top + 10, 4 + step * swatch:4 + (step + 1) * swatch] = step
    draw_text(image, "0", 4, top + 14, 2, DARK)
    draw_text(image, "50", 4 + STEPS // 2 * swatch - 7, top + 14, 2, DARK)
    draw_text(image, "100", 4 + STEPS * swatch - 11, top + 14, 2, DARK)
    over = 4 + STEPS * swatch + 24
    image[top:top + 10, over:over + swatch] = OVER
    draw_text(image, ">100%", over + swatch + 4, top, 2, DARK)
    draw_text(image, title, columns * scale - 8 * len(title) - 4, top + 14, 2, DARK)

    raw = b"".join(b"\x00" + row.tobytes() for row in image)

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    header = struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 3, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", palette())
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    arguments = sys.argv[1:]
    if len(arguments) not in (1, 3) or (len(arguments) == 3 and arguments[1] != "--out"):
        sys.exit("usage: congestion_report.py GCELLS.txt [--out FOLDER]")
    out = arguments[2] if len(arguments) == 3 else os.path.dirname(arguments[0]) or "."
    try:
        dump = read_dump(arguments[0])
        grids = build_grids(dump)
        boxes = region_boxes(dump)
        masks = region_masks(dump, boxes)
    except DumpError as error:
        sys.exit(f"congestion_report.py: {error}")

    os.makedirs(out, exist_ok=True)
    write_table(os.path.join(out, "columns.rpt"), dump, grids, boxes, masks)
    write_png(os.path.join(out, "congestion.png"), dump, grids, LAYERS, "M2-M7 WORST")
    write_png(os.path.join(out, "congestion_m6.png"), dump, grids, ["M6"], "M6")
    print(f"Congestion table and maps written to {out}")


if __name__ == "__main__":
    main()
