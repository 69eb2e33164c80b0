#!/usr/bin/env python3
# ============================================================================
# check_views.py    Hand-off views present and consistent
# ============================================================================

import argparse
import fnmatch
import hashlib
import os
import re
import struct
import sys

CORNERS       = ("ss", "tt", "ff")
MODES         = ("func", "shift", "mbist")
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
STRAP_LAYERS  = ["M8"]
SUPPLY_LAYERS = ["M9"]
CLOCK         = "clk"


class Checker:
    def __init__(self):
        self.failures = 0

    def rule(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1

    def note(self, text):
        print("note  " + text)


def matches(pattern, names):
    if pattern in names:
        return True
    literal = re.sub(r"([\[\]])", r"[\1]", pattern)
    return "*" in pattern and bool(fnmatch.filter(names, literal))


def bits(name, high, low):
    if high is None:
        return [name]
    step = 1 if low >= high else -1
    return [f"{name}[{i}]" for i in range(high, low + step, step)]


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def read_netlist(path, top):
    text = open(path).read()
    found = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not found:
        raise ValueError(f"no module {top}")
    body = found.group(1)
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            high_bit = int(high) if high else None
            low_bit = int(low) if low else None
            for bit in bits(name.strip(), high_bit, low_bit):
                ports[bit] = direction
    instances = set()
    for escaped, plain in re.findall(r"^\s*\w+\s+(?:\\(\S+)|(\w+))\s*\(", body, re.M):
        instances.add(escaped or plain)
    return ports, instances


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(path, top):
    macro = {"pins": {}, "obstructions": set(), "size": None, "class": None}
    inside = False
    pin = None
    in_obstruction = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == top
            macro["found"] = macro.get("found") or inside
            continue
        if not inside:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == top:
            inside = False
        elif words[0] == "CLASS" and pin is None:
            macro["class"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "layers": set(), "rects": []}
            macro["pins"][words[1]] = pin
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER" and in_obstruction:
            macro["obstructions"].add(words[1])
        elif words[0] == "LAYER" and pin is not None:
            pin["layers"].add(words[1])
        elif words[0] == "RECT" and pin is not None:
            pin["rects"].append(tuple(float(w) for w in words[1:5]))
        elif words[0] == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
        elif words[0] == "END" and pin is not None and len(words) > 1:
            pin = None
    if not macro.get("found"):
        raise ValueError(f"no MACRO {top}")
    return macro


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.spans = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


LIBERTY_TOKEN = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*(\{|;)?|(\w+)\s*:\s*("[^"]*"|[^;]+?)\s*;|(\}))', re.S)


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = text.replace("\\\n", " ")
    root = Group("file", "")
    stack = [root]
    position = 0
    while True:
        found = LIBERTY_TOKEN.match(text, position)
        if not found:
            if text[position:].strip():
                raise ValueError(f"unparsed Liberty at offset {position}: {text[position:position + 60]!r}")
            break
        position = found.end()
        kind, arguments, opener, key, value, closer = found.groups()
        if closer:
            stack.pop()
        elif key:
            stack[-1].attributes[key] = value.strip('"')
            stack[-1].spans[key] = found.span(5)
        elif opener == "{":
            group = Group(kind, arguments.strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        else:
            stack[-1].attributes[kind] = arguments.strip()
            stack[-1].spans[kind] = found.span(2)
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{len(libraries)} library groups")

    # Spans count in this text, which has no comments, for edits in place
    libraries[0].text = text
    return libraries[0]


def first_value(group):
    values = group.find("cell_rise") + group.find("cell_fall")
    numbers = []
    for table in values:
        numbers += [float(v) for v in re.findall(r"-?[\d.]+(?:[eE]-?\d+)?", table.attributes.get("values", ""))]
    return min(numbers) if numbers else None


def liberty_pins(library, top):
    cells = [cell for cell in library.find("cell") if cell.name == top]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells named {top}")
    cell = cells[0]
    types = {t.name: t for t in library.find("type")}
    pins = {}
    for pin in cell.find("pin"):
        pins[pin.name] = pin
    for bus in cell.find("bus"):
        bus_type = types.get(bus.attributes.get("bus_type"))
        if bus_type is None:
            raise ValueError(f"bus {bus.name} has no type")
        high = int(bus_type.attributes["bit_from"])
        low = int(bus_type.attributes["bit_to"])
        for bit in bits(bus.name, high, low):
            pins[bit] = bus
        for pin in bus.find("pin"):
            pins[pin.name] = pin
    return cell, pins


def arcs(pin):
    return [timing for timing in pin.find("timing") if "related_pin" in timing.attributes]


# ----------------------------------------------------------------------------
# SPEF and SDC
# ----------------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


SPEF_SECTIONS = {"*NAME_MAP", "*POWER_NETS", "*GROUND_NETS", "*PORTS", "*D_NET"}


def read_spef(path):
    header = {}
    names = {}
    ports = set()
    section = None
    digest = hashlib.sha256()
    nets = 0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] in SPEF_SECTIONS:
                section = words[0]
                nets += section == "*D_NET"
            if section:
                digest.update(line.encode())
            if not words or words[0] in SPEF_SECTIONS:
                continue
            if section is None and words[0].startswith("*") and len(words) > 1:
                header[words[0]] = " ".join(words[1:]).strip('"')
            elif section == "*NAME_MAP":
                names[words[0]] = unescape(words[1])
            elif section == "*PORTS":
                ports.add(unescape(names.get(words[0], words[0])))
    return header, ports, nets, digest.hexdigest()


def read_sdc(path):
    text = open(path).read().replace("\\\n", " ")
    ports = set()
    for group in re.findall(r"get_ports\s+(\{[^}]*\}|\S+?)\]", text):
        ports.update(group.strip("{}").split())
    pins = set()
    for group in re.findall(r"get_pins\s+(\{[^}]*\}|\S+?)\]", text):
        pins.update(group.strip("{}").split())
    clocks = {}
    for line in text.splitlines():
        if line.startswith("create_clock"):
            name = re.search(r"-name\s+(\S+)", line)
            period = re.search(r"-period\s+([\d.]+)", line)
            source = re.search(r"get_ports\s+\{?([^}\]]+)", line)
            if name and period and source:
                clocks[name.group(1)] = (float(period.group(1)), source.group(1).strip())
    design = re.search(r"^current_design\s+(\S+)", text, re.M)
    return (design.group(1) if design else None), ports, pins, clocks


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

def gds_cells(path):
    defined = set()
    referenced = set()
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HH", data, position)
        if length < 4:
            raise ValueError(f"bad record at byte {position}")
        if record in (0x0606, 0x1206):
            name = data[position + 4:position + length].rstrip(b"\0").decode()
            (defined if record == 0x0606 else referenced).add(name)
        if record == 0x0400:
            break
        position += length
    else:
        raise ValueError("no ENDLIB record")
    return defined, referenced


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_lef(lef, ports, check):
    signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL"}
    supply = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signal))
    extra = sorted(set(signal) - set(ports))
    check.rule(not missing and not extra,
               f"LEF signal pins equal the netlist ports ({len(signal)} pins; "
               f"missing {missing[:4]}, extra {extra[:4]})")
    wrong = [n for n in signal if n in ports and signal[n]["direction"] != ports[n].upper()]
    check.rule(not wrong, f"LEF pin directions match the netlist (differing: {wrong[:4]})")
    astray = [n for n, p in signal.items() if not p["layers"] or not p["layers"] <= set(SIGNAL_LAYERS)]
    check.rule(not astray, f"every signal pin on M1 to M7 (others: {astray[:4]})")
    width, height = lef["size"] or (0.0, 0.0)
    inland = [n for n, p in signal.items()
              if not any(x0 <= 0 or y0 <= 0 or x1 >= width or y1 >= height for x0, y0, x1, y1 in p["rects"])]
    check.rule(not inland, f"every signal pin on an edge of the block (inside: {inland[:4]})")

    uses = {pin["use"] for pin in supply.values()}
    layers = set().union(*[pin["layers"] for pin in supply.values()])
    check.rule(uses == {"POWER", "GROUND"} and layers == set(SUPPLY_LAYERS),
               f"supply pins {sorted(supply)} on {sorted(layers)}")
    check.rule(set(SIGNAL_LAYERS + STRAP_LAYERS) <= lef["obstructions"],
               f"obstructions on M1 to M8 (found on "
               f"{sorted(lef['obstructions'] & set(SIGNAL_LAYERS + STRAP_LAYERS + SUPPLY_LAYERS))})")
    check.rule(not lef["obstructions"] & set(SUPPLY_LAYERS), "no obstruction on M9, the supply pin layer")
    check.rule(lef["class"] == "BLOCK" and lef["size"] and min(lef["size"]) > 0,
               f"CLASS {lef['class']}, SIZE {lef['size']}")


def check_liberty(corner, library, top, ports, check):
    cell, pins = liberty_pins(library, top)
    missing = sorted(set(ports) - set(pins))
    check.rule(not missing, f"{corner} Liberty has every port ({len(pins)} pin bits; missing {missing[:4]})")
    clock = pins.get(CLOCK)
    check.rule(clock is not None and clock.attributes.get("clock") == "true",
               f"{corner} Liberty has clock pin {CLOCK}")

    clocks = {n for n, p in pins.items() if p.attributes.get("clock") == "true"}
    related = {t.attributes["related_pin"] for n in ports if n in pins for t in arcs(pins[n])}
    check.rule(related and related <= clocks, f"{corner} Liberty arcs relate to the clock pins {sorted(related)}")
    untimed = {n for n in ports if n in pins and n not in clocks and not arcs(pins[n])}
    groups = sorted({re.sub(r"\[\d+\]$", "", n) for n in untimed})
    check.note(f"{corner} Liberty: {len(untimed)} ports without an arc, in {groups}")

    tree = {}
    for t in clock.find("timing") if clock is not None else []:
        if t.attributes.get("timing_type") in ("min_clock_tree_path", "max_clock_tree_path"):
            tree[t.attributes["timing_type"][:3]] = first_value(t)
    check.rule(tree.get("min") is not None and tree.get("max") is not None,
               f"{corner} Liberty gives the insertion delay at {CLOCK} "
               f"(clock tree path min {tree.get('min')}, max {tree.get('max')} ps)")

    outputs = [pins[n] for n, d in ports.items() if d == "output" and n in pins]
    delays = [first_value(t) for p in outputs for t in arcs(p)
              if t.attributes.get("timing_type") == "rising_edge" and t.attributes.get("related_pin") == CLOCK]
    delays = [d for d in delays if d is not None]
    found = {
        "voltage": float(library.attributes.get("nom_voltage", "nan")),
        "insertion": tree.get("max"),
        "clock_to_output": min(delays) if delays else None,
        "clocks": clocks,
        "untimed": untimed,
    }
    check.note(f"{corner}: {library.name} at {found['voltage']} V, shortest {CLOCK} to output "
               f"{found['clock_to_output']} ps")
    return found


def check_corners(timing, check):
    slow, typical, fast = (timing[corner] for corner in CORNERS)
    check.rule(slow["untimed"] == typical["untimed"] == fast["untimed"],
               "the same ports are without an arc at every corner")
    check.rule(slow["voltage"] < typical["voltage"] < fast["voltage"],
               f"Liberty at {slow['voltage']} V (ss), {typical['voltage']} V (tt), {fast['voltage']} V (ff)")
    delays = [corner["clock_to_output"] for corner in (slow, typical, fast)]
    check.rule(None not in delays and delays[2] < delays[1] < delays[0],
               f"shortest {CLOCK} to output falls from ss to ff, {delays} ps (one corner a session)")
    insertions = [corner["insertion"] for corner in (slow, typical, fast)]
    check.rule(None not in insertions and insertions[2] < insertions[1] < insertions[0],
               f"latest {CLOCK} insertion falls from ss to ff, {insertions} ps (each model its own corner's)")


def check_spef(corner, spef, top, ports, check):
    header, spef_ports, nets, digest = spef
    check.rule(header.get("*DESIGN") == top, f"{corner} SPEF names design {header.get('*DESIGN')}")
    missing = sorted(set(ports) - spef_ports)
    extra = sorted(spef_ports - set(ports))
    check.rule(not missing and not extra and nets > 0,
               f"{corner} SPEF ports equal the netlist's ({len(spef_ports)} ports, {nets} nets; "
               f"missing {missing[:4]}, extra {extra[:4]})")
    return digest


def check_sdc(mode, sdc, top, ports, instances, clock_pins, check):
    design, sdc_ports, sdc_pins, clocks = sdc
    check.rule(design == top, f"{mode} SDC current_design {design}")
    unknown = sorted(p for p in sdc_ports if not matches(p, ports))
    check.rule(not unknown, f"{mode} SDC names {len(sdc_ports)} ports, all in the netlist (unknown: {unknown[:4]})")
    strays = sorted(p for p in sdc_pins if p.rsplit("/", 1)[0] not in instances)
    check.rule(not strays, f"{mode} SDC names {len(sdc_pins)} pins, all on netlist instances (unknown: {strays[:4]})")
    check.rule(CLOCK in clocks and clocks[CLOCK][1] == CLOCK,
               f"{mode} SDC clocks {', '.join(f'{n} {p:g} on {s}' for n, (p, s) in sorted(clocks.items()))}")
    sources = {source for _, source in clocks.values()}
    if clock_pins is not None:
        check.rule(sources == clock_pins,
                   f"{mode} SDC clock ports {sorted(sources)} are the Liberty clock pins {sorted(clock_pins)}")
    return {name: period for name, (period, _) in clocks.items()}


def check_gds(cells, top, check):
    defined, referenced = cells
    tops = sorted(defined - referenced)
    check.rule(tops == [top], f"GDS top cell {tops}, {len(defined)} cells")
    empty = sorted(referenced - defined)
    if empty:
        check.note(f"GDS references cells it does not define: {empty[:4]}")


def check_views(folder, top, check):
    stem = os.path.join(folder, top)
    files = {"gds": stem + ".gds", "lef": stem + ".lef", "netlist": stem + ".v"}
    for corner in CORNERS:
        files["lib_" + corner] = f"{stem}_{corner}.lib"
        files["spef_" + corner] = f"{stem}_{corner}.spef"
    for mode in MODES:
        files["sdc_" + mode] = f"{stem}_{mode}.sdc"
    for view, path in files.items():
        size = os.path.getsize(path) if os.path.exists(path) else None
        check.rule(bool(size), f"{path}: " + ("missing" if size is None else f"{size} bytes"))

    # A view that is missing or fails to parse counts once and is skipped.
    def read(view, reader, *arguments):
        if not os.path.exists(files[view]) or not os.path.getsize(files[view]):
            return None
        try:
            return reader(files[view], *arguments)
        except (ValueError, KeyError, IndexError, UnicodeDecodeError, struct.error) as error:
            check.rule(False, f"{files[view]} unreadable: {error}")
            return None

    netlist = read("netlist", read_netlist, top)
    if netlist is None:
        check.rule(False, "no netlist ports to hold the other views to")
        return
    ports, instances = netlist
    check.note(f"netlist: {len(ports)} port bits, {len(instances)} instances")

    lef = read("lef", read_lef, top)
    if lef:
        check_lef(lef, ports, check)

    timing = {}
    for corner in CORNERS:
        library = read("lib_" + corner, read_liberty)
        if library is None:
            continue
        try:
            timing[corner] = check_liberty(corner, library, top, ports, check)
        except ValueError as error:
            check.rule(False, f"{files['lib_' + corner]}: {error}")
    if len(timing) == len(CORNERS):
        check_corners(timing, check)

    digests = {}
    for corner in CORNERS:
        spef = read("spef_" + corner, read_spef)
        if spef:
            digests[corner] = check_spef(corner, spef, top, ports, check)
    if len(digests) == len(CORNERS):
        check.rule(len(set(digests.values())) == 1,
                   "SPEF of every corner equal below the header (one set of extraction rules)")

    periods = {}
    for mode in MODES:
        sdc = read("sdc_" + mode, read_sdc)
        if sdc:
            clock_pins = timing["ss"]["clocks"] if "ss" in timing else None
            periods[mode] = check_sdc(mode, sdc, top, ports, instances, clock_pins, check)
    if len(periods) == len(MODES):
        check.rule(periods["func"].get(CLOCK) == periods["mbist"].get(CLOCK)
                   and periods["shift"].get(CLOCK, 0) > periods["func"].get(CLOCK, 0),
                   f"{CLOCK} period {periods['func'].get(CLOCK)} in func and mbist, "
                   f"{periods['shift'].get(CLOCK)} in shift")

    cells = read("gds", gds_cells)
    if cells:
        check_gds(cells, top, check)


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of a block.")
    parser.add_argument("folder")
    parser.add_argument("--top", default="nsanje_bie")
    arguments = parser.parse_args()
    check = Checker()
    print(f"Views of {arguments.top} in {arguments.folder}")
    check_views(arguments.folder, arguments.top, check)
    print(f"{check.failures} rules failed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
