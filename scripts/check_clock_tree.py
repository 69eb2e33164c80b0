#!/usr/bin/env python3
# ============================================================================
# check_clock_tree.py    Insertion delay and skew of clk at each corner
# ============================================================================

import argparse
import os
import statistics
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
NAME = "check_clock_tree"

# Specification caps at every corner, in ps
INSERTION_CAP    = 350.0
SKEW_CAP         = 80.0
MACRO_PINS       = 18

CORNERS     = {"slow": "SS", "fast": "FF"}
FLAVOURS    = ["LVT", "RVT", "SLVT"]
# Library groups with the release dates that the platform's settings name
LIBRARY_SET = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}
SECONDS     = 1800


def fail(text):
    print(f"FAIL  {NAME}: {text}")
    sys.exit(1)


def libraries(corner):
    """The flow's Liberty files of one corner, as its platform settings list them."""
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    found = []
    for flavour in FLAVOURS:
        for group, date in LIBRARY_SET.items():
            matches = sorted(folder.glob(f"asap7sc7p5t_{group}_{flavour}_{CORNERS[corner]}_nldm_{date}.lib*"))
            if len(matches) != 1:
                fail(f"expected one {group} {flavour} {CORNERS[corner]} library in {folder}, found {len(matches)}")
            found += matches
    macro = folder / "fakeregfile_64x64.lib"
    if not macro.is_file():
        fail(f"{macro} does not exist")
    return found + [macro]


def measure(corner, arguments, parasitics):
    """Early and late arrival of the clk rise at each sink, from one session."""
    table = arguments.out / f"sinks_{corner}.tsv"
    log = arguments.out / f"clock_tree_{corner}.log"
    if arguments.sinks:
        table = arguments.sinks / f"sinks_{corner}.tsv"
        if not table.is_file():
            fail(f"{table} does not exist")
        return read_sinks(table, corner)
    table.unlink(missing_ok=True)
    environment = dict(os.environ,
                       BIE_LIBS=" ".join(str(path) for path in libraries(corner)),
                       BIE_ODB=str(arguments.odb.resolve()), BIE_SDC=str(arguments.sdc.resolve()),
                       BIE_SPEF=str(arguments.spef.resolve() if arguments.spef else ""),
                       BIE_PARASITICS=parasitics,
                       BIE_CORNER=corner, BIE_OUT=str(table))
    command = ["openroad", "-no_splash", "-threads", str(arguments.threads), "-exit",
               str(ROOT / "flow/scripts/clock_tree.tcl")]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=SECONDS)
    except FileNotFoundError:
        fail("openroad is not installed")
    except subprocess.TimeoutExpired:
        fail(f"the {corner} corner session ran past {SECONDS} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not table.is_file():
        fail(f"the {corner} corner session failed, see {log}")
    return read_sinks(table, corner)


def read_sinks(table, corner):
    """Rows of (kind, pin, cell, early ps, late ps)."""
    rows = []
    for number, line in enumerate(table.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in ("port", "register", "macro"):
            fail(f"{table}:{number}: unparsed line '{line[:80]}'")
        try:
            early, late = float(fields[3]), float(fields[4])
        except ValueError:
            fail(f"{fields[1]} has no clk arrival at the {corner} corner ('{fields[3]}', '{fields[4]}')")
        if max(abs(early), abs(late)) > 1e6:
            fail(f"{fields[1]} is not reached by clk at the {corner} corner")
        rows.append((fields[0], fields[1], fields[2], early, late))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Insertion delay and skew of the core clock")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", type=Path, help="routed database")
    source.add_argument("--sinks", type=Path, help="folder of sink tables from an earlier run, judged again")
    parser.add_argument("--sdc", type=Path, help="functional constraints, with --odb")
    parser.add_argument("--spef", type=Path, help="parasitics; without it they are estimated")
    parser.add_argument("--estimate", choices=["global_routing", "placement"], default="global_routing",
                        help="estimate used without --spef")
    parser.add_argument("--out", type=Path, required=True, help="folder for sink tables and logs")
    parser.add_argument("--corners", nargs="+", choices=list(CORNERS), default=list(CORNERS))
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    for path in (arguments.odb, arguments.sdc, arguments.spef):
        if path is not None and not path.is_file():
            fail(f"{path} does not exist")
    if arguments.odb and not arguments.sdc:
        fail("--odb needs --sdc")
    arguments.out.mkdir(parents=True, exist_ok=True)
    parasitics = "spef" if arguments.spef else arguments.estimate
    if arguments.sinks:
        print(f"Sink tables read from {arguments.sinks}")
    elif arguments.spef:
        arguments.spef = arguments.spef.resolve()
        print(f"Parasitics read from {arguments.spef}")
    else:
        print(f"Parasitics estimated by estimate_parasitics -{arguments.estimate}, as no SPEF is given")
    print("Latency of the clk rise from the clk port, with the port's driver of the constraints and without "
          "their OCV derates")

    failures = []
    worst = {"insertion": (0.0, ""), "skew": (0.0, "")}
    for corner in arguments.corners:
        rows = measure(corner, arguments, parasitics)
        port = [row for row in rows if row[0] == "port"]
        registers = [row for row in rows if row[0] == "register"]
        macros = [row for row in rows if row[0] == "macro"]
        if not port:
            fail(f"the clk port drives nothing at the {corner} corner")
        if not registers:
            fail(f"no register clock pin of clk found at the {corner} corner")
        if len(macros) != MACRO_PINS:
            fail(f"{len(macros)} macro clock pins found at the {corner} corner, not {MACRO_PINS}")

        # Latest late arrival against earliest early arrival, as report_clock_latency counts them
        sinks = registers + macros
        latest = max(sinks, key=lambda row: row[4])
        earliest = min(sinks, key=lambda row: row[3])
        insertion, skew = latest[4], latest[4] - earliest[3]
        late_skew = latest[4] - min(row[4] for row in sinks)
        mean = statistics.mean((row[3] + row[4]) / 2 for row in sinks)
        print(f"{corner} ({CORNERS[corner]}): {len(registers)} register and {len(macros)} macro clock pins")
        print(f"  port net       {min(row[3] for row in port):6.1f} to {max(row[4] for row in port):.1f} ps "
              f"at the clk port's loads, with the driver of the constraints")
        print(f"  insertion max  {insertion:6.1f} ps (cap {INSERTION_CAP:.0f}) at {latest[1]}")
        print(f"  insertion mean {mean:6.1f} ps")
        print(f"  insertion min  {earliest[3]:6.1f} ps at {earliest[1]}")
        print(f"  macro pins     {min(row[3] for row in macros):6.1f} to {max(row[4] for row in macros):.1f} ps")
        print(f"  skew           {skew:6.1f} ps (cap {SKEW_CAP:.0f}); "
              f"{late_skew:.1f} ps over late arrivals alone")
        if insertion > INSERTION_CAP:
            failures.append(f"insertion {insertion:.1f} ps at {corner}")
        if skew > SKEW_CAP:
            failures.append(f"skew {skew:.1f} ps at {corner}")
        if insertion >= worst["insertion"][0]:
            worst["insertion"] = (insertion, corner)
        if skew >= worst["skew"][0]:
            worst["skew"] = (skew, corner)

    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict}  {NAME}: insertion at most {worst['insertion'][0]:.1f} ps ({worst['insertion'][1]}), "
          f"skew at most {worst['skew'][0]:.1f} ps ({worst['skew'][1]}), caps {INSERTION_CAP:.0f} and "
          f"{SKEW_CAP:.0f} ps" + (f"; over the cap: {', '.join(failures)}" if failures else ""))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
