#!/usr/bin/env python3
# ============================================================================
# route_violations.py    Detailed-route violations by place and cause
# ============================================================================

import argparse
import collections
import os
import re
import struct
import zlib

import numpy as np

BIN = 5.0
UNITS = ["u_collect", "u_snoop", "u_mwrite", "u_match", "u_vbuf", "u_intake", "u_regs", "u_mbist"]
UNIT_COLOURS = {
    "u_collect": (230, 80, 60), "u_snoop": (240, 170, 40), "u_mwrite": (160, 90, 200),
    "u_match": (60, 140, 230), "u_vbuf": (60, 190, 120), "u_intake": (40, 200, 220),
    "u_regs": (200, 200, 90), "u_mbist": (150, 150, 150), "other": (90, 90, 90),
}


class ParseError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_dump(path):
    dump = {"insts": [], "macro_pins": [], "pins": [], "supply": [], "nets": {},
            "layers": {}, "gcells": collections.defaultdict(list)}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "i":
                dump["insts"].append((fields[1], fields[2], fields[3], *map(float, fields[4:8])))
            elif key == "mp" and fields[2] in ("VDD", "VSS"):
                continue
            elif key == "mp":
                dump["macro_pins"].append((fields[1], fields[2], fields[3], *map(float, fields[4:8])))
            elif key == "p" and fields[1] not in ("VDD", "VSS"):
                dump["pins"].append((fields[1], fields[2], *map(float, fields[3:7])))
            elif key == "p":
                dump["supply_pins"] = dump.get("supply_pins", 0) + 1
            elif key == "s":
                dump["supply"].append((fields[1], fields[2], fields[3], *map(float, fields[4:8])))
            elif key == "n":
                dump["nets"][fields[1]] = (fields[2], fields[3], fields[4:])
            elif key == "g":
                dump["gcells"][fields[1]].append(tuple(map(int, fields[2:6])))
            elif key in ("die", "core"):
                dump[key] = list(map(float, fields[1:5]))
            elif key in ("gridx", "gridy"):
                dump[key] = np.array(list(map(float, fields[1:])))
            elif key == "layer":
                dump["layers"][fields[1]] = fields[2]
            elif key == "database":
                dump["database"] = fields[1]
            elif key == "end":
                ended = True
            else:
                raise ParseError(f"{path} line {number}: unknown key {key}")
    if not ended:
        raise ParseError(f"{path}: no end line, the dump is cut short")
    return dump


VIOLATION = re.compile(r"violation type: (.+)")
SOURCES = re.compile(r"\s*srcs:(.*)")
BOX = re.compile(r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


def read_violations(path):
    if not os.path.isfile(path):
        raise ParseError(f"{path} does not exist")
    violations = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = VIOLATION.match(line)
            if match:
                current = {"type": match.group(1).strip(), "srcs": []}
                continue
            match = SOURCES.match(line)
            if match and current is not None:
                current["srcs"] = match.group(1).split()
                continue
            match = BOX.match(line)
            if match and current is not None:
                current["box"] = tuple(float(match.group(k)) for k in range(1, 5))
                current["layer"] = match.group(5)
                violations.append(current)
                current = None
                continue
            raise ParseError(f"{path} line {number}: not parsed: {line.strip()}")
    if current is not None:
        raise ParseError(f"{path}: last violation has no box")
    return violations


# ----------------------------------------------------------------------------
# Design facts
# ----------------------------------------------------------------------------

def unit_of(name):
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit
    return None


def assign_units(dump):
    """Named cells by prefix; the others by the votes of their nets' named cells."""
    units = {}
    for inst in dump["insts"]:
        unit = unit_of(inst[0])
        if unit:
            units[inst[0]] = unit
    members = collections.defaultdict(list)
    for net, (_, _, terms) in dump["nets"].items():
        for term in terms:
            if not term.startswith("PIN:"):
                members[net].append(term.rsplit(":", 1)[0])
    for _ in range(4):
        votes = collections.defaultdict(collections.Counter)
        for names in members.values():
            if len(names) > 64:
                continue
            known = [units[name] for name in names if name in units]
            if not known:
                continue
            for name in names:
                if name not in units:
                    votes[name].update(known)
        if not votes:
            break
        for name, counter in votes.items():
            units[name] = counter.most_common(1)[0][0]
    return units


def inst_nets(dump):
    table = collections.defaultdict(set)
    for net, (_, _, terms) in dump["nets"].items():
        for term in terms:
            if not term.startswith("PIN:"):
                table[term.rsplit(":", 1)[0]].add(net)
    return table


class CellIndex:
    """Cells on a 1 um grid for overlap queries."""

    def __init__(self, insts):
        self.insts = insts
        self.grid = collections.defaultdict(list)
        for index, inst in enumerate(insts):
            if inst[2] == "BLOCK":
                continue
            for gx in range(int(inst[3]), int(inst[5]) + 1):
                for gy in range(int(inst[4]), int(inst[6]) + 1):
                    self.grid[gx, gy].append(index)

    def overlapping(self, box, margin):
        x0, y0, x1, y1 = box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin
        found = set()
        for gx in range(int(x0), int(x1) + 1):
            for gy in range(int(y0), int(y1) + 1):
                for index in self.grid.get((gx, gy), ()):
                    inst = self.insts[index]
                    if inst[3] <= x1 and inst[5] >= x0 and inst[4] <= y1 and inst[6] >= y0:
                        found.add(index)
        return [self.insts[index] for index in found]


# ----------------------------------------------------------------------------
# Bins
# ----------------------------------------------------------------------------

def bin_shape(dump):
    die = dump["die"]
    return int(np.ceil(die[2] / BIN)), int(np.ceil(die[3] / BIN))


def overlap_area(box, bx0, by0, bx1, by1):
    return max(0.0, min(box[2], bx1) - max(box[0], bx0)) * max(0.0, min(box[3], by1) - max(box[1], by0))


def add_box(grid, box, weight=1.0):
    """Spread a box's area over the bins it covers."""
    nx, ny = grid.shape
    for gx in range(max(0, int(box[0] // BIN)), min(nx, int(box[2] // BIN) + 1)):
        for gy in range(max(0, int(box[1] // BIN)), min(ny, int(box[3] // BIN) + 1)):
            grid[gx, gy] += weight * overlap_area(box, gx * BIN, gy * BIN, (gx + 1) * BIN, (gy + 1) * BIN)


def bin_figures(dump, units):
    nx, ny = bin_shape(dump)
    core = dump["core"]
    free = np.zeros((nx, ny))
    add_box(free, core)
    macro_blocked = np.zeros((nx, ny))
    cells = np.zeros((nx, ny))
    hold = np.zeros((nx, ny))
    unit_area = {unit: np.zeros((nx, ny)) for unit in UNITS + ["other"]}
    for inst in dump["insts"]:
        box = inst[3:7]
        if inst[2] == "BLOCK":
            add_box(macro_blocked, (box[0] - 2, box[1] - 2, box[2] + 2, box[3] + 2))
            continue
        add_box(cells, box)
        if inst[0].startswith("hold"):
            add_box(hold, box)
        add_box(unit_area[units.get(inst[0], "other")], box)
    free = np.maximum(free - macro_blocked, 0.0)
    with np.errstate(divide="ignore", invalid="ignore"):
        utilization = np.where(free > 2.0, cells / free, np.nan)
    return {"free": free, "cells": cells, "hold": hold, "utilization": utilization, "units": unit_area}


def grt_bins(dump):
    """Routed usage over capacity in each bin and layer, summed over its gcells."""
    nx, ny = bin_shape(dump)
    gx = dump["gridx"]
    gy = dump["gridy"]
    result = {}
    for layer, rows in dump["gcells"].items():
        usage = np.zeros((nx, ny))
        capacity = np.zeros((nx, ny))
        array = np.array(rows)
        bx = np.minimum((gx[array[:, 0]] + 0.01) // BIN, nx - 1).astype(int)
        by = np.minimum((gy[array[:, 1]] + 0.01) // BIN, ny - 1).astype(int)
        np.add.at(capacity, (bx, by), array[:, 2])
        np.add.at(usage, (bx, by), array[:, 3])
        with np.errstate(divide="ignore", invalid="ignore"):
            result[layer] = np.where(capacity > 0, usage / capacity, np.nan)
    return result


# ----------------------------------------------------------------------------
# Causes
# ----------------------------------------------------------------------------

CAUSES = [
    "macro pin edge", "macro other edge or gap", "edge pin", "supply via stack",
    "supply rail", "clock net", "hold buffer", "complex gate", "congested bin", "logic",
]
CONGESTED = 0.90
LOW_LAYERS = ("M1", "V1", "M2", "V2", "M3")


def input_counts(dump):
    """Input pins of each master, from the connected terminals."""
    master = {inst[0]: inst[1] for inst in dump["insts"]}
    pins = collections.defaultdict(set)
    for _, (_, _, terms) in dump["nets"].items():
        for term in terms:
            if term.startswith("PIN:"):
                continue
            name, pin = term.rsplit(":", 1)
            if name in master and pin not in ("Y", "QN", "Q", "GCLK", "CON", "SN", "CLK", "SE", "SI"):
                pins[master[name]].add(pin)
    return {name: len(value) for name, value in pins.items()}


def classify(dump, violations, units, index, grt):
    inputs = input_counts(dump)
    nx, ny = bin_shape(dump)
    worst = None
    for layer in ("M2", "M3", "M4", "M5", "M6", "M7"):
        worst = grt[layer] if worst is None else np.fmax(worst, grt[layer])
    macros = [inst for inst in dump["insts"] if inst[2] == "BLOCK"]
    pin_x = {}
    for name, _, _, x0, _, x1, _ in dump["macro_pins"]:
        pin_x.setdefault(name, set()).add(round((x0 + x1) / 2, 2))
    macro_nets = set()
    clock_nets = set()
    pin_nets = set()
    for net, (kind, _, terms) in dump["nets"].items():
        if kind == "CLOCK" or net.startswith("clknet"):
            clock_nets.add(net)
        for term in terms:
            if term.startswith("PIN:"):
                pin_nets.add(net)
            elif term.startswith("u_vbuf.g_macro") and ".u_macro:" in term:
                macro_nets.add(net)
    hold_nets = set()
    for net, (_, _, terms) in dump["nets"].items():
        if any(term.startswith("hold") for term in terms):
            hold_nets.add(net)

    # Stacks from the M2 rails to the M5 straps sit under every core M5 strap
    stacks = [wire for wire in dump["supply"]
              if wire[1] == "M5" and wire[2] == "STRIPE" and wire[5] - wire[3] < 0.2]
    die = dump["die"]

    for violation in violations:
        box = violation["box"]
        cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        violation["centre"] = (cx, cy)
        nets = [src[4:] for src in violation["srcs"] if src.startswith("net:")]
        insts = [src[5:] for src in violation["srcs"] if src.startswith("inst:")]
        flags = set()

        # Macros: the pin edge faces the channel
        for macro in macros:
            x0, y0, x1, y1 = macro[3:7]
            if x0 - 2.5 <= cx <= x1 + 2.5 and y0 - 2.5 <= cy <= y1 + 2.5:
                edges = pin_x.get(macro[0], set())
                if any(abs(cx - x) <= 2.5 for x in edges) and y0 - 0.5 <= cy <= y1 + 0.5:
                    flags.add("macro pin edge")
                else:
                    flags.add("macro other edge or gap")
        if any(net in macro_nets for net in nets) or any("u_macro" in inst for inst in insts):
            flags.add("macro net")

        if (cx < die[0] + 3.0 or cx > die[2] - 3.0 or cy < die[1] + 3.0 or cy > die[3] - 3.0):
            flags.add("edge pin")
        if any(net in pin_nets for net in nets):
            flags.add("pin net")

        if "VDD" in nets or "VSS" in nets:
            near_stack = any(w[3] - 0.25 <= cx <= w[5] + 0.25 and w[4] <= cy <= w[6] for w in stacks)
            flags.add("supply via stack" if near_stack else "supply rail")
        if any(w[3] - 0.25 <= cx <= w[5] + 0.25 and w[4] <= cy <= w[6] for w in stacks):
            flags.add("in stack column")
        if any(net in clock_nets for net in nets):
            flags.add("clock net")

        under = index.overlapping(box, 0.05)
        violation["masters"] = sorted({inst[1] for inst in under if inst[2] != "BLOCK"})
        violation["cells"] = [inst[0] for inst in under]
        if any(net in hold_nets for net in nets) or any(inst[0].startswith("hold") for inst in under):
            flags.add("hold buffer")
        unit_votes = collections.Counter(units.get(inst[0], "other") for inst in under)
        for net in nets:
            for term in dump["nets"].get(net, ("", "", []))[2]:
                if not term.startswith("PIN:"):
                    unit_votes[units.get(term.rsplit(":", 1)[0], "other")] += 1
        violation["unit"] = unit_votes.most_common(1)[0][0] if unit_votes else "other"

        if violation["layer"] in LOW_LAYERS and any(
                inputs.get(inst[1], 0) >= 4 and not inst[1].startswith(("SDF", "DFF", "ICG"))
                for inst in under if inst[2] != "BLOCK"):
            flags.add("complex gate")
        usage = worst[min(nx - 1, int(cx // BIN)), min(ny - 1, int(cy // BIN))]
        if usage >= CONGESTED:
            flags.add("congested bin")

        violation["flags"] = flags
        for cause in CAUSES:
            if cause in flags:
                violation["cause"] = cause
                break
        else:
            violation["cause"] = "logic"


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def heat(value):
    """Black to blue to yellow to red for 0 to 1."""
    stops = [(0.0, (20, 20, 30)), (0.35, (40, 70, 200)), (0.7, (240, 220, 40)), (1.0, (230, 30, 30))]
    value = min(max(value, 0.0), 1.0)
    for (low, a), (high, b) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(p + share * (q - p)) for p, q in zip(a, b))
    return stops[-1][1]


def write_png(path, image):
    raw = b"".join(b"\x00" + row.tobytes() for row in image)

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    header = struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


class Panel:
    def __init__(self, dump, scale):
        self.scale = scale
        self.height = int(np.ceil(dump["die"][3] * scale))
        self.width = int(np.ceil(dump["die"][2] * scale))
        self.image = np.zeros((self.height, self.width, 3), dtype=np.uint8)

    def pixel(self, x, y):
        return (min(self.width - 1, max(0, int(x * self.scale))),
                min(self.height - 1, max(0, self.height - 1 - int(y * self.scale))))

    def fill(self, box, colour):
        left, bottom = self.pixel(box[0], box[1])
        right, top = self.pixel(box[2], box[3])
        self.image[top:bottom + 1, left:right + 1] = colour

    def outline(self, box, colour):
        left, bottom = self.pixel(box[0], box[1])
        right, top = self.pixel(box[2], box[3])
        self.image[top, left:right + 1] = colour
        self.image[bottom, left:right + 1] = colour
        self.image[top:bottom + 1, left] = colour
        self.image[top:bottom + 1, right] = colour

    def bins(self, values, colour_of):
        nx, ny = values.shape
        for gx in range(nx):
            for gy in range(ny):
                if not np.isnan(values[gx, gy]):
                    self.fill((gx * BIN, gy * BIN, (gx + 1) * BIN - 0.01, (gy + 1) * BIN - 0.01),
                              colour_of(values[gx, gy]))

    def floorplan(self, dump):
        for inst in dump["insts"]:
            if inst[2] == "BLOCK":
                self.outline(inst[3:7], (255, 255, 255))
        for _, _, _, x0, y0, x1, y1 in dump["macro_pins"]:
            self.fill((x0 - 0.1, y0, x1 + 0.1, y1), (0, 255, 255))
        for _, _, x0, y0, x1, y1 in dump["pins"]:
            self.fill((x0 - 0.2, y0 - 0.2, x1 + 0.2, y1 + 0.2), (255, 0, 255))
        self.outline(dump["core"], (160, 160, 160))


def picture(path, dump, violations, figures, grt, scale=4):
    nx, ny = bin_shape(dump)
    count = np.zeros((nx, ny))
    for violation in violations:
        cx, cy = violation["centre"]
        count[min(nx - 1, int(cx // BIN)), min(ny - 1, int(cy // BIN))] += 1
    top = max(1.0, np.percentile(count[count > 0], 99)) if count.any() else 1.0

    panels = []
    violation_panel = Panel(dump, scale)
    violation_panel.bins(count, lambda value: heat(value / top))
    violation_panel.floorplan(dump)
    for violation in violations:
        x, y = violation_panel.pixel(*violation["centre"])
        violation_panel.image[y, x] = (255, 255, 255)
    panels.append(violation_panel)

    utilization_panel = Panel(dump, scale)
    utilization_panel.bins(figures["utilization"], lambda value: heat((value - 0.3) / 0.5))
    utilization_panel.floorplan(dump)
    panels.append(utilization_panel)

    unit_panel = Panel(dump, scale)
    names = list(figures["units"])
    stack = np.stack([figures["units"][name] for name in names])
    dominant = np.argmax(stack, axis=0)
    total = stack.sum(axis=0)
    for gx in range(nx):
        for gy in range(ny):
            if total[gx, gy] > 0.5:
                share = stack[dominant[gx, gy], gx, gy] / total[gx, gy]
                colour = UNIT_COLOURS[names[dominant[gx, gy]]]
                unit_panel.fill((gx * BIN, gy * BIN, (gx + 1) * BIN - 0.01, (gy + 1) * BIN - 0.01),
                                tuple(int(c * (0.4 + 0.6 * share)) for c in colour))
    unit_panel.floorplan(dump)
    panels.append(unit_panel)

    worst = None
    for layer in ("M2", "M3", "M4", "M5", "M6", "M7"):
        worst = grt[layer] if worst is None else np.fmax(worst, grt[layer])
    worst = np.where(figures["free"] > 12.5, worst, np.nan)
    grt_panel = Panel(dump, scale)
    grt_panel.bins(worst, lambda value: heat((value - 0.5) / 0.5))
    grt_panel.floorplan(dump)
    panels.append(grt_panel)

    gap = 6
    height = panels[0].height
    image = np.full((height, sum(p.width for p in panels) + gap * (len(panels) - 1), 3), 255, dtype=np.uint8)
    x = 0
    for panel in panels:
        image[:, x:x + panel.width] = panel.image
        x += panel.width + gap
    write_png(path, image)
    return count


LAYER_COLOURS = {"M1": (255, 255, 255), "M2": (255, 60, 60), "M3": (60, 230, 60), "M4": (80, 140, 255),
                 "M5": (255, 230, 40), "M6": (255, 230, 40), "M7": (255, 230, 40)}


def zoom_picture(path, dump, violations, window, scale=8):
    """One window, M5 strap stack columns grey, violations coloured by layer."""
    x0, y0, x1, y1 = window
    width, height = int((x1 - x0) * scale), int((y1 - y0) * scale)
    image = np.full((height, width, 3), 20, dtype=np.uint8)

    def pixel(x, y):
        return (min(width - 1, max(0, int((x - x0) * scale))),
                min(height - 1, max(0, height - 1 - int((y - y0) * scale))))

    for inst in dump["insts"]:
        if inst[2] == "BLOCK" or not (inst[3] < x1 and inst[5] > x0 and inst[4] < y1 and inst[6] > y0):
            continue
        left, bottom = pixel(inst[3], inst[4])
        right, top = pixel(inst[5], inst[6])
        shade = 70 if inst[0].startswith("hold") else 45
        image[top:bottom + 1, left:right + 1] = (shade, shade, shade + 10)
    for wire in dump["supply"]:
        if wire[1] == "M5" and wire[2] == "STRIPE" and wire[5] - wire[3] < 0.2:
            left, bottom = pixel(wire[3] - 0.25, max(wire[4], y0))
            right, top = pixel(wire[5] + 0.25, min(wire[6], y1))
            if wire[5] >= x0 and wire[3] <= x1:
                image[top:bottom + 1, left:right + 1] = (110, 110, 110)
    for inst in dump["insts"]:
        if inst[2] == "BLOCK":
            left, bottom = pixel(inst[3], inst[4])
            right, top = pixel(inst[5], inst[6])
            image[top:bottom + 1, left:right + 1] = (0, 120, 120)
    for violation in violations:
        cx, cy = violation["centre"]
        if x0 <= cx < x1 and y0 <= cy < y1:
            x, y = pixel(cx, cy)
            colour = LAYER_COLOURS.get(violation["layer"], (255, 0, 255))
            image[max(0, y - 1):y + 2, max(0, x - 1):x + 2] = colour
    write_png(path, image)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def region_of(dump, cx, cy):
    macros = sorted((inst for inst in dump["insts"] if inst[2] == "BLOCK"), key=lambda inst: inst[3])
    west_x1 = max(inst[5] for inst in macros if inst[3] < 40)
    east_x0 = min(inst[3] for inst in macros if inst[3] >= 40)
    west_x0 = min(inst[3] for inst in macros if inst[3] < 40)
    east_x1 = max(inst[5] for inst in macros if inst[3] >= 40)
    if cx < west_x0 - 2:
        return "west side"
    if cx <= west_x1 + 2:
        return "west column"
    if cx < east_x0 - 2:
        return "channel"
    if cx <= east_x1 + 2:
        return "east column"
    return "east side"


REGIONS = ["west side", "west column", "channel", "east column", "east side"]


def in_window(violation, window):
    cx, cy = violation["centre"]
    return window[0] <= cx < window[2] and window[1] <= cy < window[3]


def report(out, name, dump, violations, figures, grt, count, units, window):
    lines = [f"Run {name}: {len(violations)} violations in the report"]

    def table(title, rows, header):
        lines.append("")
        lines.append(title)
        widths = [max(len(str(row[k])) for row in rows + [header]) for k in range(len(header))]
        lines.append("  ".join(str(h).ljust(w) for h, w in zip(header, widths)))
        for row in rows:
            lines.append("  ".join(str(v).ljust(w) for v, w in zip(row, widths)))

    # By type and layer
    kinds = collections.Counter((v["type"], v["layer"]) for v in violations)
    table("By type and layer (top 15)", [[k[0], k[1], n] for k, n in kinds.most_common(15)],
          ["type", "layer", "count"])

    # By cause and region
    regions = collections.defaultdict(collections.Counter)
    for violation in violations:
        regions[violation["cause"]][region_of(dump, *violation["centre"])] += 1
    rows = []
    for cause in CAUSES:
        row = [cause] + [regions[cause][region] for region in REGIONS]
        total = sum(row[1:])
        rows.append(row + [total, f"{100.0 * total / max(1, len(violations)):.1f}%"])
    rows.append(["all"] + [sum(regions[c][r] for c in CAUSES) for r in REGIONS]
                + [len(violations), "100%"])
    table("By first matching cause and region", rows, ["cause"] + REGIONS + ["total", "share"])

    # Cause inside the named window and outside it
    if window:
        inside = collections.Counter(v["cause"] for v in violations if in_window(v, window))
        outside = collections.Counter(v["cause"] for v in violations if not in_window(v, window))
        core = dump["core"]
        share = ((window[2] - window[0]) * (window[3] - window[1])
                 / ((core[2] - core[0]) * (core[3] - core[1])))
        rows = [[cause, inside[cause], outside[cause]] for cause in CAUSES]
        rows.append(["all", sum(inside.values()), sum(outside.values())])
        table(f"By cause inside the window {window} ({100 * share:.1f}% of the core) and outside",
              rows, ["cause", "inside", "outside"])

    # Complex gates against their share of cell area
    low = [v for v in violations if v["layer"] in LOW_LAYERS]
    inputs = input_counts(dump)
    complex_area = sum((i[5] - i[3]) * (i[6] - i[4]) for i in dump["insts"]
                       if inputs.get(i[1], 0) >= 4 and i[2] != "BLOCK" and not i[1].startswith(("SDF", "DFF", "ICG")))
    cell_area = sum((i[5] - i[3]) * (i[6] - i[4]) for i in dump["insts"] if i[2] != "BLOCK")
    lines.append("")
    lines.append(f"Gates of four or more inputs are {100 * complex_area / cell_area:.1f}% of the cell area and lie "
                 f"under {100 * sum('complex gate' in v['flags'] for v in low) / max(1, len(low)):.1f}% "
                 f"of the {len(low)} violations on M1 to M3")

    # Flags, not exclusive
    flags = collections.Counter(flag for v in violations for flag in v["flags"])
    table("Flags (not exclusive)", [[flag, n, f"{100.0 * n / len(violations):.1f}%"]
                                    for flag, n in flags.most_common()], ["flag", "count", "share"])

    # Strap column share against its share of the core
    stacks = [w for w in dump["supply"] if w[1] == "M5" and w[2] == "STRIPE" and w[5] - w[3] < 0.2]
    column_area = sum((w[5] - w[3] + 0.5) * (w[6] - w[4]) for w in stacks)
    core = dump["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    lines.append("")
    lines.append(f"Stack columns (core M5 straps +-0.25 um) cover {100.0 * column_area / core_area:.1f}% "
                 f"of the core and hold {100.0 * flags['in stack column'] / len(violations):.1f}% of the violations")
    by_layer = collections.Counter(v["layer"] for v in violations if "in stack column" in v["flags"])
    all_layer = collections.Counter(v["layer"] for v in violations)
    lines.append("  by layer: " + ", ".join(f"{layer} {by_layer[layer]}/{all_layer[layer]}"
                                            for layer in sorted(all_layer)))

    # Units
    unit_counts = collections.Counter(v["unit"] for v in violations)
    unit_cells = collections.Counter(units.get(inst[0], "other") for inst in dump["insts"]
                                     if inst[2] not in ("BLOCK", "CORE_WELLTAP"))
    table("By unit (majority of cells under and on the nets)",
          [[u, n, unit_cells[u], f"{1000.0 * n / max(1, unit_cells[u]):.1f}"]
           for u, n in unit_counts.most_common()], ["unit", "violations", "cells", "per 1000 cells"])

    # Masters: violations touching a master per um2 of its area, on M1 to M3
    area = collections.Counter()
    instances = collections.Counter()
    for inst in dump["insts"]:
        if inst[2] != "BLOCK":
            area[inst[1]] += (inst[5] - inst[3]) * (inst[6] - inst[4])
            instances[inst[1]] += 1
    touched = collections.Counter()
    low = [v for v in violations if v["layer"] in ("M1", "M2", "V2", "M3")]
    for violation in low:
        for master in violation["masters"]:
            touched[master] += 1
    total_area = sum(area.values())
    total_touch = sum(touched.values())
    rows = []
    for master, n in touched.most_common(25):
        rows.append([master, instances[master], n, f"{(n / total_touch) / (area[master] / total_area):.2f}"])
    table(f"Masters under M1 to M3 violations ({len(low)}), enrichment = share of touches / share of area",
          rows, ["master", "instances", "touches", "enrichment"])
    rows = []
    for master in sorted(area, key=lambda m: -area[m]):
        if instances[master] >= 30:
            ratio = (touched[master] / total_touch) / (area[master] / total_area)
            rows.append((ratio, master, instances[master], touched[master]))
    rows.sort(reverse=True)
    table("Most enriched masters with at least 30 instances",
          [[m, i, t, f"{r:.2f}"] for r, m, i, t in rows[:15]], ["master", "instances", "touches", "enrichment"])

    # Utilization and global-route usage against violations per bin
    utilization = figures["utilization"]
    bands = [(0, 0.45), (0.45, 0.55), (0.55, 0.60), (0.60, 0.65), (0.65, 0.70), (0.70, 0.80), (0.80, 9)]
    rows = []
    for low_bound, high_bound in bands:
        mask = (utilization >= low_bound) & (utilization < high_bound) & (figures["free"] > 12.5)
        bins = int(mask.sum())
        hits = count[mask].sum()
        rows.append([f"{low_bound:.2f}-{high_bound:.2f}", bins, int(hits),
                     f"{hits / max(1, bins):.1f}", f"{np.mean(figures['hold'][mask] / np.maximum(figures['cells'][mask], 1e-9)) * 100 if bins else 0:.1f}%"])
    table("Cell utilization of 5 um bins (cells / free area, free > 50%)", rows,
          ["utilization", "bins", "violations", "per bin", "hold share of cell area"])

    for layers in (("M2",), ("M3",), ("M4",), ("M2", "M3", "M4", "M5", "M6", "M7")):
        worst = None
        for layer in layers:
            worst = grt[layer] if worst is None else np.fmax(worst, grt[layer])
        bands = [(0, 0.6), (0.6, 0.7), (0.7, 0.8), (0.8, 0.85), (0.85, 0.9), (0.9, 0.95), (0.95, 1.0), (1.0, 9)]
        rows = []
        for low_bound, high_bound in bands:
            mask = (worst >= low_bound) & (worst < high_bound) & (figures["free"] > 12.5)
            bins = int(mask.sum())
            rows.append([f"{low_bound:.2f}-{high_bound:.2f}", bins, int(count[mask].sum()),
                         f"{count[mask].sum() / max(1, bins):.1f}"])
        table(f"Global-route usage / capacity by bin, worst of {'+'.join(layers)}", rows,
              ["usage", "bins", "violations", "per bin"])

    valid = (figures["free"] > 12.5) & ~np.isnan(utilization)
    worst = None
    for layer in ("M2", "M3", "M4", "M5", "M6", "M7"):
        worst = grt[layer] if worst is None else np.fmax(worst, grt[layer])
    lines.append("")
    for label, values in (("utilization", utilization), ("grt worst", worst), ("grt M2", grt["M2"]),
                          ("grt M3", grt["M3"]), ("grt M4", grt["M4"]),
                          ("hold area", figures["hold"])):
        mask = valid & ~np.isnan(values)
        rho = np.corrcoef(np.argsort(np.argsort(values[mask])), np.argsort(np.argsort(count[mask])))[0, 1]
        lines.append(f"Rank correlation of violations per bin with {label}: {rho:.2f}")

    # Hottest bins
    order = np.dstack(np.unravel_index(np.argsort(-count, axis=None), count.shape))[0][:15]
    rows = []
    for gx, gy in order:
        names = list(figures["units"])
        shares = {unit: figures["units"][unit][gx, gy] for unit in names}
        top_unit = max(shares, key=shares.get)
        bin_violations = [v for v in violations
                          if int(v["centre"][0] // BIN) == gx and int(v["centre"][1] // BIN) == gy]
        causes = collections.Counter(v["cause"] for v in bin_violations).most_common(2)
        rows.append([f"{gx * BIN:.0f}-{(gx + 1) * BIN:.0f}", f"{gy * BIN:.0f}-{(gy + 1) * BIN:.0f}",
                     int(count[gx, gy]), f"{utilization[gx, gy]:.2f}",
                     f"{grt['M2'][gx, gy]:.2f}/{grt['M3'][gx, gy]:.2f}/{grt['M4'][gx, gy]:.2f}",
                     f"{100 * figures['hold'][gx, gy] / max(figures['cells'][gx, gy], 1e-9):.0f}%",
                     top_unit, "; ".join(f"{c} {n}" for c, n in causes)])
    table("Hottest 5 um bins", rows,
          ["x um", "y um", "viol", "util", "grt M2/M3/M4", "hold", "unit", "causes"])

    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Detailed-route violations by place and cause")
    parser.add_argument("dump", help="route_dump.tcl output of the routed placement")
    parser.add_argument("report", help="detailed route violation report")
    parser.add_argument("--name", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="area in um for a zoomed map and its own cause table")
    arguments = parser.parse_args()

    dump = read_dump(arguments.dump)
    violations = read_violations(arguments.report)
    if not violations:
        print(f"Run {arguments.name}: the report holds no violations")
        return
    units = assign_units(dump)
    index = CellIndex(dump["insts"])
    grt = grt_bins(dump)
    classify(dump, violations, units, index, grt)
    figures = bin_figures(dump, units)
    os.makedirs(arguments.out, exist_ok=True)
    count = picture(os.path.join(arguments.out, f"{arguments.name}_violations.png"),
                    dump, violations, figures, grt)
    lines = report(os.path.join(arguments.out, f"{arguments.name}_violations.rpt"),
                   arguments.name, dump, violations, figures, grt, count, units, arguments.window)
    if arguments.window:
        zoom_picture(os.path.join(arguments.out, f"{arguments.name}_window.png"), dump, violations,
                     arguments.window)
    with open(os.path.join(arguments.out, f"{arguments.name}_violations.tsv"), "w") as handle:
        for v in violations:
            handle.write("\t".join([v["type"], v["layer"], f"{v['centre'][0]:.3f}", f"{v['centre'][1]:.3f}",
                                    v["cause"], v["unit"], ",".join(sorted(v["flags"])),
                                    " ".join(v["srcs"]), ",".join(v["masters"])]) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
