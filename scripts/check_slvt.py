#!/usr/bin/env python3
# ============================================================================
# check_slvt.py    SLVT share of the standard cells in the final layout
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIMIT_PERCENT = 25.0
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
ASAP7_CELL = re.compile(r"^(\w+)_ASAP7_75t_([A-Z]+)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MACROS = {"fakeregfile_64x64"}

# Instance lines of a netlist: master, name, open paren
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
ATTRIBUTE = re.compile(r"\(\*.*?\*\)", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def fail(text):
    print(f"FAIL  check_slvt: {text}")
    sys.exit(1)


def dump_database(database, out):
    out.mkdir(parents=True, exist_ok=True)
    listing = out / "cells.tsv"
    environment = dict(os.environ, BIE_ODB=str(database), BIE_OUT=str(listing))
    command = ["openroad", "-no_splash", "-exit", str(ROOT / "flow/scripts/dump_cells.tcl")]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"openroad did not finish the cell dump: {error}")
    (out / "dump_cells.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not listing.is_file():
        fail(f"the cell dump of {database} failed, see {out / 'dump_cells.log'}")
    return listing


def read_listing(path):
    """(master, class) of each instance in a dump of dump_cells.tcl."""
    cells = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"{path}:{number}: unparsed line '{line[:80]}'")
        cells.append((fields[1], fields[2]))
    return cells


def read_netlist(path):
    """(master, class) of each instance in a flat Verilog netlist."""
    cells = []
    text = ATTRIBUTE.sub("", path.read_text())
    if text.count("endmodule") != 1:
        fail(f"{path} is not one flat module")
    for found in INSTANCE.finditer(text):
        master = found.group(1)
        if master in KEYWORDS:
            continue
        kind = "BLOCK" if master in MACROS else "CORE"
        cells.append((master, kind))
    return cells


def main():
    parser = argparse.ArgumentParser(description="SLVT share of standard cells")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", type=Path, help="database, dumped with flow/scripts/dump_cells.tcl")
    source.add_argument("--cells", type=Path, help="a dump of flow/scripts/dump_cells.tcl")
    source.add_argument("--netlist", type=Path, help="flat Verilog netlist")
    parser.add_argument("--out", type=Path, help="folder for the dump of --odb")
    arguments = parser.parse_args()

    given = arguments.odb or arguments.cells or arguments.netlist
    if not given.is_file():
        fail(f"{given} does not exist")
    if arguments.odb:
        if not arguments.out:
            fail("--odb needs --out")
        cells = read_listing(dump_database(arguments.odb, arguments.out))
    elif arguments.cells:
        cells = read_listing(arguments.cells)
    else:
        cells = read_netlist(arguments.netlist)

    # Count
    counts = {name: 0 for name in FLAVOURS.values()}
    left_out = {"fill, decap and tap": 0, "macros": 0}
    for master, kind in cells:
        if kind == "BLOCK" or master in MACROS:
            left_out["macros"] += 1
            continue
        if kind in ("CORE_WELLTAP", "CORE_SPACER") or PHYSICAL_ONLY.match(master):
            left_out["fill, decap and tap"] += 1
            continue
        found = ASAP7_CELL.match(master)
        if not found or found.group(2) not in FLAVOURS:
            fail(f"instance of {master} ({kind}) has no threshold voltage flavour")
        counts[FLAVOURS[found.group(2)]] += 1

    total = sum(counts.values())
    if total == 0:
        fail(f"no standard cells found in {given}")
    share = 100.0 * counts["SLVT"] / total
    print(f"Standard cells of {given}: logic, flops, latches, clock gates, buffers, inverters and ties")
    print("  " + ", ".join(f"{name} {count} ({100.0 * count / total:.1f}%)" for name, count in counts.items()))
    print("  left out: " + ", ".join(f"{name} {count}" for name, count in left_out.items()))
    verdict = "PASS" if share <= LIMIT_PERCENT else "FAIL"
    print(f"{verdict}  check_slvt: SLVT {counts['SLVT']} of {total} standard cells, {share:.1f}% "
          f"(limit {LIMIT_PERCENT:.0f}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
