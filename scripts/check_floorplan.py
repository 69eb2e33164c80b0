#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py    Placed design held to the floorplan and scan plan
# ============================================================================

import json
import re
import sys

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

# The outline is sized for 52% from synthesis; placement buffers add to it.
UTILIZATION        = 0.52
UTILIZATION_PLACED = (0.50, 0.60)
SIDE_SPREAD        = 0.10
ASPECT             = 1.5
CHANNEL_WIDTH      = 20.0
MACRO_GAP          = 8.0
MACRO_MASTER       = "fakeregfile_64x64"
WEST_COLUMN        = {1: "MY", 3: "MY", 4: "MY", 6: "MY"}
EAST_COLUMN        = {0: "R0", 2: "R0", 8: "R0", 5: "R0", 7: "R0"}
HALO               = 2.0
SCAN_CHAINS        = 16
SLVT_SHARE         = 0.25
SIGNAL_LAYERS      = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
POWER_ONLY_LAYERS  = ["M8", "M9"]

SIDES = [
    (re.compile(r"^(vic_|lkp_|hit_)"), "west", {"M4", "M6"}),
    (re.compile(r"^(snp|rsp|mw_)"), "east", {"M4", "M6"}),
    (re.compile(r"^(reg_|scan_|clk$|rst_n$)"), "south", {"M5", "M7"}),
]

# Buses pinned word by word, level with the macro of each word
WORD_BUSES = ["vic_line", "hit_data", "rsp0_data", "rsp1_data", "mw_data"]


class Checker:
    def __init__(self, pending):
        self.failures = 0
        self.listed = 0
        self.pending = pending

    def rule(self, ok, text, key=None):
        if ok:
            print("pass  " + text)
        elif key in self.pending:
            print(f"FAIL  {text} (listed miss {key}: {self.pending[key]})")
            self.listed += 1
        else:
            print("FAIL  " + text)
            self.failures += 1

    def note(self, text):
        print("note  " + text)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]


def macro_index(name):
    found = re.match(r"^u_vbuf\.g_macro\\?\[(\d+)\\?\]\.", name)
    return int(found.group(1)) if found else None


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

def check_outline(facts, check):
    die, core = facts["die"], facts["core"]
    width, height = die[2] - die[0], die[3] - die[1]
    check.rule(abs(height / width - ASPECT) <= 0.02,
               f"outline {width:.2f} x {height:.2f} um, height/width {height / width:.3f} (plan {ASPECT})")

    used = facts["area"]["cells"] + facts["area"]["taps"] + facts["area"]["macros"]
    share = used / area(core)
    low, high = UTILIZATION_PLACED
    check.rule(low <= share <= high,
               f"utilization {100 * share:.1f}% (cells, taps and macros over the core), "
               f"allowed {100 * low:.0f} to {100 * high:.0f}% after placement")

    settings = facts.get("settings", {})
    check.rule(float(settings.get("BIE_UTILIZATION", "nan")) == UTILIZATION,
               f"floorplan sized for {settings.get('BIE_UTILIZATION')} utilization (plan {UTILIZATION})")
    check.rule(float(settings.get("BIE_ASPECT", "nan")) == ASPECT,
               f"floorplan aspect setting {settings.get('BIE_ASPECT')} (plan {ASPECT})")


def check_macros(facts, check):
    macros = facts["macros"]
    check.rule(len(macros) == 9 and all(m["master"] == MACRO_MASTER for m in macros),
               f"{len(macros)} macros, all {MACRO_MASTER}")
    core = facts["core"]
    by_index = {}
    for macro in macros:
        index = macro_index(macro["name"])
        by_index[index] = macro
        box = macro["box"]
        inside = core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]
        check.rule(inside and macro["status"] in ("FIRM", "FIXED", "LOCKED"),
                   f"macro {index} placed ({macro['status']}) inside the core")

    for a in macros:
        for b in macros:
            if a["name"] < b["name"] and overlaps(a["box"], b["box"]):
                check.rule(False, f"macros {a['name']} and {b['name']} overlap")

    for column, side in ((WEST_COLUMN, "west"), (EAST_COLUMN, "east")):
        for index, orient in column.items():
            macro = by_index.get(index)
            check.rule(macro is not None and macro["orient"] == orient,
                       f"macro {index} in the {side} column at {orient}, pins facing the channel"
                       f" (found {macro['orient'] if macro else 'nothing'})")
    if len(by_index) < 9 or None in by_index:
        return

    west = sorted((by_index[i] for i in WEST_COLUMN), key=lambda m: m["box"][1])
    east = sorted((by_index[i] for i in EAST_COLUMN), key=lambda m: m["box"][1])
    check.rule(all(abs(m["box"][0] - west[0]["box"][0]) < 0.01 for m in west)
               and all(abs(m["box"][0] - east[0]["box"][0]) < 0.01 for m in east),
               "each column is aligned")
    channel = east[0]["box"][0] - west[0]["box"][2]
    check.rule(abs(channel - CHANNEL_WIDTH) <= 0.5, f"channel {channel:.2f} um wide (plan {CHANNEL_WIDTH})")
    gaps = [b["box"][1] - a["box"][3] for column in (west, east) for a, b in zip(column, column[1:])]
    check.rule(all(abs(gap - MACRO_GAP) <= 0.2 for gap in gaps),
               f"gaps between macros {min(gaps):.2f} to {max(gaps):.2f} um (plan {MACRO_GAP})")
    check.rule(east[2] is by_index[8], "macro 8 in the middle of the east column")

    middle = (core[0] + core[2]) / 2
    centre = (west[0]["box"][2] + east[0]["box"][0]) / 2
    check.rule(centre < middle, f"channel centre at x = {centre:.1f} um, west of the core's middle {middle:.1f}")


def check_keepouts(facts, check):
    halos = [grow(m["box"], HALO - 0.01) for m in facts["macros"]]
    rows_in = sum(1 for row in facts["rows"] for halo in halos if overlaps(row, halo))
    check.rule(rows_in == 0, f"rows inside the {HALO} um macro keep-outs: {rows_in}")
    cells_in = sum(1 for cell in facts["cells"] for halo in halos if overlaps(cell, halo))
    # Global placement is not legalized, and the rows are cut at the keep-outs,
    # so cells found there before detailed placement are only counted.
    if "place_gp" in facts.get("database", ""):
        check.note(f"cells inside the macro keep-outs before legalization: {cells_in}")
    else:
        check.rule(cells_in == 0, f"cells inside the macro keep-outs: {cells_in}")


def check_sides(facts, check):
    """Cell area over free area on each side, from the core's edge to the channel."""
    macros = facts["macros"]
    if len(macros) != 9:
        return
    core = facts["core"]
    channel_west = max(m["box"][2] for m in macros if macro_index(m["name"]) in WEST_COLUMN)
    channel_east = min(m["box"][0] for m in macros if macro_index(m["name"]) in EAST_COLUMN)
    shares = []
    for low, high, name in ((core[0], channel_west, "west"), (channel_east, core[2], "east")):
        region = [low, core[1], high, core[3]]
        free = area(region) - sum(area(grow(m["box"], HALO)) for m in macros
                                  if low <= (m["box"][0] + m["box"][2]) / 2 <= high)
        used = sum(area(c) for c in facts["cells"] if low <= (c[0] + c[2]) / 2 < high)
        shares.append(used / free)
        check.note(f"{name} side: cells fill {100 * used / free:.1f}% of its free area")
    check.rule(abs(shares[0] - shares[1]) <= SIDE_SPREAD,
               f"west and east sides fill within {100 * SIDE_SPREAD:.0f} points of each other",
               key="floorplan_side_balance")


def pin_side(facts, box):
    die = facts["die"]
    distances = {"west": box[0] - die[0], "east": die[2] - box[2],
                 "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(distances, key=distances.get)


def check_pins(facts, check):
    pins = facts["pins"]
    unplaced = [p["name"] for p in pins if p["box"] is None]
    check.rule(not unplaced, f"every port placed ({len(unplaced)} not)")
    wrong = []
    for pin in pins:
        if pin["box"] is None or pin["signal"] in ("POWER", "GROUND"):
            continue
        for pattern, side, layers in SIDES:
            if pattern.search(pin["name"]):
                if pin_side(facts, pin["box"]) != side or pin["layer"] not in layers:
                    wrong.append(f"{pin['name']} {pin_side(facts, pin['box'])} {pin['layer']}")
                break
        else:
            wrong.append(f"{pin['name']} has no side in the plan")
    check.rule(not wrong, f"pins on their edge and layers ({len(wrong)} not: {', '.join(wrong[:5])})")

    macros = {macro_index(m["name"]): m["box"] for m in facts["macros"]}
    if len(macros) != 9:
        return
    level = 0.5 * (28.0 + 2 * MACRO_GAP)
    astray = []
    for pin in pins:
        found = re.match(r"^(\w+)\[(\d+)\]$", pin["name"])
        if not found or found.group(1) not in WORD_BUSES or pin["box"] is None:
            continue
        bit = int(found.group(2))
        index = 8 if bit >= 512 else bit // 64
        box = macros[index]
        centre = (pin["box"][1] + pin["box"][3]) / 2
        if not box[1] - level <= centre <= box[3] + level:
            astray.append(f"{pin['name']} at y = {centre:.1f}, macro {index} at {box[1]:.1f} to {box[3]:.1f}")
    check.rule(not astray, f"bus words level with their macros ({len(astray)} pins astray: {'; '.join(astray[:3])})")


def check_layers(facts, check):
    settings = facts.get("settings", {})
    check.rule(settings.get("MAX_ROUTING_LAYER") == SIGNAL_LAYERS[-1],
               f"signal routing up to {settings.get('MAX_ROUTING_LAYER')} (plan {SIGNAL_LAYERS[-1]})")
    high_pins = [p["name"] for p in facts["pins"]
                 if p["layer"] and p["layer"] not in SIGNAL_LAYERS and p["signal"] not in ("POWER", "GROUND")]
    check.rule(not high_pins, f"signal pins above {SIGNAL_LAYERS[-1]}: {len(high_pins)}")
    supplies = facts.get("supplies", {})
    for layer in POWER_ONLY_LAYERS:
        check.rule(all(layer in layers for layers in supplies.values()) and supplies,
                   f"{layer} carries both supplies")


def check_flavours(facts, check):
    flavours = facts.get("flavours", {})
    total = sum(flavours.values())
    slvt = flavours.get("SL", 0)
    check.rule(total > 0 and slvt <= SLVT_SHARE * total,
               f"SLVT cells {slvt} of {total} ({100 * slvt / max(total, 1):.1f}%, at most {100 * SLVT_SHARE:.0f}%)")
    registers = facts.get("register_flavours", {})
    check.rule(set(registers) <= {"L"},
               f"flops and clock gates all LVT ({', '.join(f'{k} {v}' for k, v in registers.items())})")


def check_scan(facts, check):
    # The lock-up latch of a chain is no register of the design.
    lockups = [o for o in facts["registers_without_scan"] if o.startswith("scan_lockup_")]
    others = [o for o in facts["registers_without_scan"] if o not in lockups]
    registers = facts["registers"] - len(lockups)
    check.rule(not others, f"{facts['scan_registers']} of {registers} registers are scan flops"
               + (f" ({', '.join(others[:3])} are not)" if others else ""))
    check.rule(not facts["scan_enable_open"],
               f"scan flops with SE open: {len(facts['scan_enable_open'])}")
    chains = [c for c in facts["chains"] if c["length"] > 0]
    settings = facts.get("settings", {})
    check.rule(settings.get("BIE_SCAN_STITCH") == "1",
               f"chains stitched in the flow (BIE_SCAN_STITCH {settings.get('BIE_SCAN_STITCH', 'unset')})")
    lengths = [c["length"] for c in chains]
    check.rule(len(chains) == SCAN_CHAINS, f"{len(chains)} scan chains (plan {SCAN_CHAINS})")
    check.rule(bool(lengths) and max(lengths) - min(lengths) <= 1,
               f"chain lengths {min(lengths, default=0)} to {max(lengths, default=0)}, within one flop")
    check.rule(sum(lengths) == facts["scan_registers"],
               f"chains hold {sum(lengths)} of {facts['scan_registers']} scan flops")
    unended = [c["input"] for c in chains if c.get("output") != str(c["input"])]
    check.rule(not unended, f"chains ending at their own scan_out: {len(chains) - len(unended)} of {len(chains)}")
    latches = sum(c.get("latches", 0) for c in chains)
    check.rule(latches <= 1, f"{latches} lock-up latch (one where reg_clk flops join a chain)")


def read_pending(path):
    """Own keys of the pending list (no colon), each with its reason."""
    pending = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if fields and not fields[0].startswith("#") and ":" not in fields[0]:
                pending[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    return pending


def main():
    arguments = sys.argv[1:]
    pending = {}
    if len(arguments) == 3 and arguments[0] == "--pending":
        pending = read_pending(arguments[1])
        arguments = arguments[2:]
    if len(arguments) != 1:
        sys.exit("usage: check_floorplan.py [--pending LIST] FACTS.json")
    with open(arguments[0]) as handle:
        facts = json.load(handle)
    check = Checker(pending)
    print(f"Floorplan of {facts.get('database', arguments[0])}")
    rules = (check_outline, check_macros, check_keepouts, check_sides, check_pins,
             check_layers, check_flavours, check_scan)
    for rule in rules:
        rule(facts, check)
    print(f"{check.failures} rules failed, {check.listed} listed misses")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
