#!/usr/bin/env python3
# ============================================================================
# grid_drop_report.py    Grid-only drop held to its budget
# ============================================================================

import argparse
import csv
import re
import sys

# ----------------------------------------------------------------------------
# Budget at the virus power, in % of the supply
# ----------------------------------------------------------------------------

SUPPLY_V = 0.70
TOTAL_PCT = 2.4
HOT_SPOT_PCT = 0.2
ABOVE_M4_PCT = 0.6 + 0.3 + 0.7

MACRO = re.compile(r"^u_vbuf\.g_macro\\?\[(\d+)\\?\]\.u_sram\.u_macro$")
LOAD = re.compile(r"FLW-0931\] Load: (\d+) macros at ([\d.]+) mW, cells ([\d.]+) mW over "
                  r"(\d+) carriers and ([\d.]+) um2 of rows, scale ([\d.]+)")
FIELD = re.compile(r"^(Net|Supply voltage|Worstcase IR drop)\s*:\s*(\S+)")


class Unreadable(Exception):
    pass


def read_log(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    load = None
    reports = {}
    current = None
    for line in lines:
        found = LOAD.search(line)
        if found:
            load = {"macros": int(found.group(1)), "macro_mw": float(found.group(2)),
                    "cells_mw": float(found.group(3)), "scale": float(found.group(6))}
        if line.startswith("########## IR report"):
            current = {}
            continue
        if current is None:
            continue
        if line.startswith("######"):
            if "Net" not in current or "Worstcase IR drop" not in current:
                raise Unreadable(f"{path}: an IR report lacks its net or worst drop")
            reports[current.pop("Net")] = current
            current = None
            continue
        found = FIELD.match(line)
        if found:
            key, value = found.groups()
            try:
                current[key] = value if key == "Net" else float(value)
            except ValueError:
                raise Unreadable(f"{path}: unparsed value in line '{line}'")
    if current is not None:
        raise Unreadable(f"{path}: the last IR report is cut off")
    if load is None:
        raise Unreadable(f"{path}: no load line (FLW-0931)")
    for net in ("VDD", "VSS"):
        if net not in reports:
            raise Unreadable(f"{path}: no IR report for {net}")
    return load, reports


def read_voltages(path, net, supply):
    """Drop at each macro and the worst drop at the rows' taps."""
    macros = {}
    rows = None
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                if row.get("Terminal") != net:
                    continue
                try:
                    voltage = float(row["Voltage"])
                except (TypeError, ValueError):
                    raise Unreadable(f"{path}: unparsed voltage of {row.get('Instance')}")
                drop = supply - voltage if net == "VDD" else voltage
                found = MACRO.match(row.get("Instance") or "")
                if found:
                    macros[int(found.group(1))] = drop
                else:
                    rows = drop if rows is None else max(rows, drop)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if sorted(macros) != list(range(9)):
        raise Unreadable(f"{path}: {net} voltages of macros {sorted(macros)}, not of all nine")
    if rows is None:
        raise Unreadable(f"{path}: no {net} voltage at any tap")
    return macros, rows


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Grid-only drop held to its budget")
    parser.add_argument("log", help="log of flow/scripts/grid_drop.tcl")
    parser.add_argument("vdd", help="VDD.voltage.csv of the same run")
    parser.add_argument("vss", help="VSS.voltage.csv of the same run")
    args = parser.parse_args()

    try:
        load, reports = read_log(args.log)
        voltages = {"VDD": read_voltages(args.vdd, "VDD", SUPPLY_V),
                    "VSS": read_voltages(args.vss, "VSS", SUPPLY_V)}
    except Unreadable as error:
        print(f"FAIL  report unreadable: {error}")
        return 2

    supply = reports["VDD"].get("Supply voltage")
    if supply is None or abs(supply - SUPPLY_V) > 1e-6:
        print(f"FAIL  VDD analysed at {supply} V, not at the {SUPPLY_V:.2f} V of the TT corner")
        return 2

    # Static drop is linear in current, so each bar scales with the load.
    scale = load["scale"]
    macro_budget = ABOVE_M4_PCT * scale
    grid_budget = (TOTAL_PCT - HOT_SPOT_PCT) * scale
    with_cells = load["cells_mw"] > 0

    print(f"Load: {load['macros']} macros at {load['macro_mw']:.3f} mW, cells "
          f"{load['cells_mw']:.3f} mW, {scale:.2f} times the virus power")
    print(f"Bars: macro pins {macro_budget:.2f}% (layers above M4)"
          + (f", whole grid {grid_budget:.2f}%" if with_cells else ", cells not loaded"))
    print()
    print("Net   Worst (mV)  Worst (%)  Worst macro  Macro (mV)  Macro (%)  Rows (mV)  Rows (%)")
    failures = 0
    results = []
    for net in ("VDD", "VSS"):
        worst = reports[net]["Worstcase IR drop"]
        macros, rows = voltages[net]
        index, macro = max(macros.items(), key=lambda item: item[1])
        worst_pct = 100.0 * worst / SUPPLY_V
        macro_pct = 100.0 * macro / SUPPLY_V
        print(f"{net:4s}  {worst * 1e3:10.2f}  {worst_pct:9.2f}  {index:11d}  "
              f"{macro * 1e3:10.2f}  {macro_pct:9.2f}  {rows * 1e3:9.2f}  {100.0 * rows / SUPPLY_V:8.2f}")
        results.append((net, worst_pct, index, macro_pct))
    print()
    for net, worst_pct, index, macro_pct in results:
        ok = macro_pct <= macro_budget
        failures += not ok
        print(f"{'pass' if ok else 'FAIL'}  {net} macro {index} pins {macro_pct:.2f}% "
              f"against {macro_budget:.2f}%")
        if with_cells:
            ok = worst_pct <= grid_budget
            failures += not ok
            print(f"{'pass' if ok else 'FAIL'}  {net} worst {worst_pct:.2f}% against {grid_budget:.2f}%")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
