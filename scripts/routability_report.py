#!/usr/bin/env python3
# ============================================================================
# routability_report.py    Where global-route demand meets cells and pins
# ============================================================================

import argparse
import collections
import os
import struct
import sys
import zlib

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import congestion_report  # noqa: E402

BIN = 5.0
HOT = 0.90
VERTICAL = ["M3", "M5", "M7"]
UNITS = ["u_intake", "u_match", "u_snoop", "u_collect", "u_vbuf", "u_mwrite", "u_regs",
         "u_mbist", "port", "clock", "other"]
COLOURS = {
    "u_intake": (60, 110, 220), "u_match": (40, 190, 230), "u_snoop": (230, 60, 40),
    "u_collect": (250, 170, 30), "u_vbuf": (60, 180, 60), "u_mwrite": (170, 80, 200),
    "u_regs": (120, 120, 120), "u_mbist": (90, 60, 30), "port": (250, 120, 180),
    "clock": (0, 0, 0), "other": (200, 200, 200), None: (255, 255, 255),
}
SKIPPED = ("WELLTAP", "ENDCAP", "CORE_WELLTAP", "CORE_ENDCAP")


# ----------------------------------------------------------------------------
# Cell dump
# ----------------------------------------------------------------------------

def read_cells(path):
    cells = {}
    nets = []
    dump = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "i":
                if len(fields) != 10:
                    sys.exit(f"{path} line {number}: expected 10 fields")
                cells[int(fields[1])] = {
                    "name": fields[2], "master": fields[3], "class": fields[4],
                    "box": [float(value) for value in fields[5:9]], "pins": int(fields[9]),
                }
            elif key == "n":
                pins = [(int(pin[:-2]), pin[-1]) for pin in fields[4:]]
                nets.append({"name": fields[1], "type": fields[2], "ports": int(fields[3]),
                             "pins": pins})
            elif key in ("die", "core"):
                dump[key] = [float(value) for value in fields[1:5]]
            elif key == "database":
                dump["database"] = fields[1]
            elif key == "end":
                ended = True
            else:
                sys.exit(f"{path} line {number}: unknown record {key}")
    if not ended or not cells or not nets:
        sys.exit(f"{path} is empty or cut short")
    dump["cells"] = cells
    dump["nets"] = nets
    return dump


def is_register(cell):
    return cell["master"].startswith(("SDF", "DFF", "ICG", "DLL", "DHL"))


def assign_units(dump):
    """Registers by name; logic to the unit whose register its output reaches first."""
    cells, nets = dump["cells"], dump["nets"]
    inputs = collections.defaultdict(list)
    driver = {}
    for index, net in enumerate(nets):
        for cell, direction in net["pins"]:
            if direction == "o":
                driver[index] = cell
            else:
                inputs[cell].append(index)
        if net["type"] == "CLOCK":
            for cell, direction in net["pins"]:
                if direction == "o" and not is_register(cells[cell]):
                    cells[cell]["unit"] = "clock"

    frontier = []
    for number, cell in cells.items():
        if cell["class"] in SKIPPED or cell["class"].startswith("BLOCK"):
            cell["unit"] = None
        elif is_register(cell):
            prefix = cell["name"].split(".")[0]
            cell["unit"] = prefix if prefix in UNITS else "other"
            frontier.append(number)
        elif cell["name"].startswith(("input", "output")):
            cell["unit"] = "port"
    seen = set()
    while frontier:
        following = []
        for number in frontier:
            unit = cells[number]["unit"]
            for net in inputs[number]:
                if net in seen or net not in driver:
                    continue
                seen.add(net)
                source = driver[net]
                if "unit" not in cells[source]:
                    cells[source]["unit"] = unit
                    following.append(source)
        frontier = following
    for cell in cells.values():
        cell.setdefault("unit", "other")


# ----------------------------------------------------------------------------
# Bins
# ----------------------------------------------------------------------------

def bin_maps(dump, core):
    columns = int(np.ceil((core[2] - core[0]) / BIN))
    rows = int(np.ceil((core[3] - core[1]) / BIN))
    area = np.zeros((rows, columns))
    pins = np.zeros((rows, columns))
    units = np.zeros((len(UNITS), rows, columns))
    blocked = np.zeros((rows, columns))
    for cell in dump["cells"].values():
        x0, y0, x1, y1 = cell["box"]
        column = min(max(int(((x0 + x1) / 2 - core[0]) // BIN), 0), columns - 1)
        row = min(max(int(((y0 + y1) / 2 - core[1]) // BIN), 0), rows - 1)
        if cell["class"].startswith("BLOCK"):
            for r in range(rows):
                for c in range(columns):
                    bx0, by0 = core[0] + c * BIN, core[1] + r * BIN
                    overlap = (max(0.0, min(x1, bx0 + BIN) - max(x0, bx0))
                               * max(0.0, min(y1, by0 + BIN) - max(y0, by0)))
                    blocked[r, c] += overlap
            continue
        size = (x1 - x0) * (y1 - y0)
        area[row, column] += size
        pins[row, column] += cell["pins"]
        if cell["unit"] is not None:
            units[UNITS.index(cell["unit"]), row, column] += size
    free = np.maximum(BIN * BIN - blocked, 1e-9)
    return {"columns": columns, "rows": rows, "density": area / free,
            "pins": pins / free, "units": units, "free": free}


def gcell_bins(dump, grids, core, shape):
    """Mean usage of each layer over the gcells whose centre lies in a bin."""
    gridx, gridy = dump["gridx"], dump["gridy"]
    right = np.append(gridx[1:], dump["die"][2])
    top = np.append(gridy[1:], dump["die"][3])
    column = ((gridx + right) / 2 - core[0]) // BIN
    row = ((gridy + top) / 2 - core[1]) // BIN
    inside_x = (column >= 0) & (column < shape[1])
    inside_y = (row >= 0) & (row < shape[0])
    result = {}
    for layer, grid in grids.items():
        valid = grid["edge"] & (grid["capacity"] > 0)
        usage = np.where(valid, grid["demand"] / np.maximum(grid["capacity"], 1), 0.0)
        total = np.zeros(shape)
        count = np.zeros(shape)
        hot = np.zeros(shape)
        for r in np.nonzero(inside_y)[0]:
            for c in np.nonzero(inside_x)[0]:
                if valid[r, c]:
                    total[int(row[r]), int(column[c])] += usage[r, c]
                    count[int(row[r]), int(column[c])] += 1
                    hot[int(row[r]), int(column[c])] += usage[r, c] > HOT
        with np.errstate(invalid="ignore", divide="ignore"):
            result[layer] = {"mean": total / np.maximum(count, 1),
                             "hot": hot / np.maximum(count, 1), "count": count}
    return result


# ----------------------------------------------------------------------------
# Route guides
# ----------------------------------------------------------------------------

def read_guides(path, band, core, shape):
    """Nets with vertical-layer guides in the hot band, by name with their span."""
    found = {}
    with open(path) as handle:
        name = None
        boxes = []
        for line in handle:
            line = line.strip()
            if line == "(":
                boxes = []
            elif line == ")":
                inside = 0.0
                y_low, y_high = 1e9, -1e9
                for x0, y0, x1, y1, layer in boxes:
                    if layer not in VERTICAL:
                        continue
                    y_low, y_high = min(y_low, y0), max(y_high, y1)
                    column = int(((x0 + x1) / 2 - core[0]) // BIN)
                    for row in range(int((y0 - core[1]) // BIN), int((y1 - core[1]) // BIN) + 1):
                        if 0 <= row < shape[0] and 0 <= column < shape[1] and band[row, column]:
                            inside += min(y1, core[1] + (row + 1) * BIN) - max(y0, core[1] + row * BIN)
                if inside > 0:
                    found[name] = {"length": inside, "span": y_high - y_low}
            elif line:
                fields = line.split()
                if len(fields) == 5:
                    x0, y0, x1, y1 = (int(value) / 1000.0 for value in fields[:4])
                    boxes.append((x0, y0, x1, y1, fields[4]))
                else:
                    name = line
    return found


# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

def write_rgb(path, pixels):
    raw = b"".join(b"\x00" + row.tobytes() for row in pixels.astype(np.uint8))

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    header = struct.pack(">IIBBBBB", pixels.shape[1], pixels.shape[0], 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def ramp(values, top):
    """Blue to red over 0 to top, magenta above it."""
    stops = congestion_report.STOPS
    share = np.clip(values / top, 0.0, 1.0)
    pixels = np.zeros(values.shape + (3,))
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        part = (share >= low) & (share <= high)
        mix = ((share - low) / (high - low))[..., np.newaxis]
        pixels[part] = (np.array(low_colour) + mix * (np.array(high_colour) - np.array(low_colour)))[part]
    pixels[values > top] = (230, 0, 230)
    return pixels


def picture(path, pixels, macros, core, band=None, scale=12):
    image = np.kron(pixels[::-1], np.ones((scale, scale, 1)))
    rows = pixels.shape[0]
    if band is not None:
        edge = band & ~(np.roll(band, 1, 0) & np.roll(band, -1, 0) & np.roll(band, 1, 1) & np.roll(band, -1, 1))
        for r, c in zip(*np.nonzero(edge)):
            y = (rows - 1 - r) * scale
            image[y + scale // 2 - 1:y + scale // 2 + 2, c * scale + scale // 2 - 1:c * scale + scale // 2 + 2] = 255
    for box in macros:
        x0 = int((box[0] - core[0]) / BIN * scale)
        x1 = int((box[2] - core[0]) / BIN * scale)
        y0 = image.shape[0] - int((box[3] - core[1]) / BIN * scale)
        y1 = image.shape[0] - int((box[1] - core[1]) / BIN * scale)
        image[y0:y1, x0:x1] = (150, 150, 150)
        image[y0:y1, [x0, x1 - 1]] = 0
        image[[y0, y1 - 1], x0:x1] = 0
    write_rgb(path, image)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells", help="routability_dump.tcl output")
    parser.add_argument("gcells", help="congestion.tcl output of the same database")
    parser.add_argument("--guides", help="route.guide of the same database")
    parser.add_argument("--out", required=True)
    parser.add_argument("--name", default="")
    parser.add_argument("--band", help="band.npy of another run")
    parser.add_argument("--capacity", help="gcell dump whose capacities the usage is taken against")
    arguments = parser.parse_args()

    dump = read_cells(arguments.cells)
    try:
        grid_dump = congestion_report.read_dump(arguments.gcells)
        grids = congestion_report.build_grids(grid_dump)
    except congestion_report.DumpError as error:
        sys.exit(f"routability_report.py: {error}")
    # Demand of a route with other layer adjustments, against the same tracks
    if arguments.capacity:
        try:
            reference = congestion_report.build_grids(congestion_report.read_dump(arguments.capacity))
        except congestion_report.DumpError as error:
            sys.exit(f"routability_report.py: {error}")
        for layer, grid in grids.items():
            if reference[layer]["capacity"].shape != grid["capacity"].shape:
                sys.exit(f"routability_report.py: the {layer} grids differ")
            grid["capacity"] = reference[layer]["capacity"]
    core = dump["core"]
    assign_units(dump)
    maps = bin_maps(dump, core)
    shape = (maps["rows"], maps["columns"])
    usage = gcell_bins(grid_dump, grids, core, shape)
    macros = [box for _, box in grid_dump["macros"].values()]
    os.makedirs(arguments.out, exist_ok=True)
    stem = os.path.join(arguments.out, arguments.name)

    # Hot band: bins where two fifths of the M3 or M5 gcells are above 90%,
    # or the band of another run, so that runs compare over one area
    if arguments.band:
        band = np.load(arguments.band)
        if band.shape != shape:
            sys.exit(f"routability_report.py: band of {band.shape} for bins of {shape}")
    else:
        band = (usage["M3"]["hot"] >= 0.4) | (usage["M5"]["hot"] >= 0.4)
        band &= maps["free"] > 0.5 * BIN * BIN
    np.save(stem + "band.npy", band)

    lines = [f"Database {dump['database']}", f"Bins of {BIN:.0f} um, {shape[1]} by {shape[0]}, "
             f"hot band {int(band.sum())} bins ({100.0 * band.mean():.1f}% of the core)", ""]

    # Layer figures over the core and in the band
    lines.append(f"{'Layer':<6}{'gcells>90%':>11}{'=100%':>8}{'mean core':>10}{'mean band':>10}"
                 f"{'mean rest':>10}")
    for layer, grid in grids.items():
        valid = grid["edge"] & (grid["capacity"] > 0)
        value = np.where(valid, grid["demand"] / np.maximum(grid["capacity"], 1), 0.0)
        count = usage[layer]["count"]
        mean = usage[layer]["mean"]
        weights = np.where(band, count, 0)
        rest = np.where(~band, count, 0)
        lines.append(f"{layer:<6}{int((value[valid] > HOT).sum()):>11}{int((value[valid] >= 1.0).sum()):>8}"
                     f"{100 * value[valid].mean():>9.1f}%"
                     f"{100 * (mean * weights).sum() / max(weights.sum(), 1):>9.1f}%"
                     f"{100 * (mean * rest).sum() / max(rest.sum(), 1):>9.1f}%")
    lines.append("")

    # Density and pins in and out of the band
    inside = maps["free"][band].sum()
    outside = maps["free"][~band].sum()
    area = maps["density"] * maps["free"]
    pins = maps["pins"] * maps["free"]
    lines.append(f"Cell density  band {area[band].sum() / inside:.3f}  rest {area[~band].sum() / outside:.3f}  "
                 f"peak bin {maps['density'].max():.3f}")
    lines.append(f"Pin density   band {pins[band].sum() / inside:.2f}  rest {pins[~band].sum() / outside:.2f}  "
                 f"peak bin {maps['pins'].max():.2f} pins/um2")
    order = np.argsort(maps["pins"], axis=None)[::-1][:8]
    for index in order:
        r, c = np.unravel_index(index, shape)
        lines.append(f"  pin peak at x {core[0] + c * BIN:6.1f} y {core[1] + r * BIN:6.1f}: "
                     f"{maps['pins'][r, c]:.2f} pins/um2, density {maps['density'][r, c]:.3f}, "
                     f"M3 {100 * usage['M3']['mean'][r, c]:.0f}% M5 {100 * usage['M5']['mean'][r, c]:.0f}%, "
                     f"mostly {UNITS[int(maps['units'][:, r, c].argmax())]}")
    lines.append("")

    # Units in the band
    lines.append("Unit colours in units.png: " + ", ".join(
        f"{unit} {'#%02x%02x%02x' % COLOURS[unit]}" for unit in UNITS))
    lines.append(f"{'Unit':<10}{'area um2':>10}{'in band':>9}{'share':>7}{'of band':>8}")
    band_area = maps["units"][:, band].sum()
    for index, unit in enumerate(UNITS):
        total = maps["units"][index].sum()
        inner = maps["units"][index][band].sum()
        lines.append(f"{unit:<10}{total:>10.0f}{inner:>9.0f}{100 * inner / max(total, 1e-9):>6.0f}%"
                     f"{100 * inner / max(band_area, 1e-9):>7.0f}%")
    lines.append("")

    # Nets through the band, by the unit that drives them
    if arguments.guides:
        crossing = read_guides(arguments.guides, band, core, shape)
        cells = dump["cells"]
        by_unit = collections.defaultdict(lambda: [0, 0, 0.0, 0, 0.0, 0.0])
        for net in dump["nets"]:
            if net["name"] not in crossing:
                continue
            drivers = [cells[cell] for cell, direction in net["pins"] if direction == "o"]
            unit = drivers[0]["unit"] if drivers else "port"
            pinned = any(band_of(cells[cell]["box"], core, band) for cell, _ in net["pins"])
            figures = by_unit[unit or "other"]
            figures[0] += 1
            figures[1] += 0 if pinned else 1
            figures[5] += 0.0 if pinned else crossing[net["name"]]["length"]
            figures[2] += crossing[net["name"]]["length"]
            figures[3] += crossing[net["name"]]["span"] > 20.0
            figures[4] += crossing[net["name"]]["span"]
        total_length = sum(figures[2] for figures in by_unit.values())
        through = sum(figures[5] for figures in by_unit.values())
        lines.append(f"Nets with M3, M5 or M7 guides in the band: {len(crossing)}, "
                     f"{total_length:.0f} um of vertical guide there, "
                     f"{100 * through / max(total_length, 1e-9):.0f}% of it on nets with no pin in the band")
        lines.append(f"{'Driver':<10}{'nets':>7}{'no pin':>8}{'span>20':>8}{'mean span':>10}{'length um':>11}{'share':>7}")
        for unit, figures in sorted(by_unit.items(), key=lambda item: -item[1][2]):
            lines.append(f"{unit:<10}{figures[0]:>7}{figures[1]:>8}{figures[3]:>8}"
                         f"{figures[4] / max(figures[0], 1):>10.1f}{figures[2]:>11.0f}"
                         f"{100 * figures[2] / max(total_length, 1e-9):>6.0f}%")
        lines.append("")

    with open(stem + "routability.rpt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    # Pictures
    picture(stem + "density.png", ramp(maps["density"], 1.0), macros, core, band)
    picture(stem + "pins.png", ramp(maps["pins"], 6.0), macros, core, band)
    for layer in grids:
        picture(stem + f"usage_{layer}.png", ramp(usage[layer]["mean"], 1.0), macros, core, band)
    dominant = maps["units"].argmax(axis=0)
    empty = maps["units"].sum(axis=0) < 0.05 * BIN * BIN
    pixels = np.array([[COLOURS[None] if empty[r, c] else COLOURS[UNITS[dominant[r, c]]]
                        for c in range(shape[1])] for r in range(shape[0])], dtype=float)
    picture(stem + "units.png", pixels, macros, core, band)


def band_of(box, core, band):
    column = int(((box[0] + box[2]) / 2 - core[0]) // BIN)
    row = int(((box[1] + box[3]) / 2 - core[1]) // BIN)
    return 0 <= row < band.shape[0] and 0 <= column < band.shape[1] and band[row, column]


if __name__ == "__main__":
    main()
