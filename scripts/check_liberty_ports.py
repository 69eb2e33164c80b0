#!/usr/bin/env python3
# ============================================================================
# check_liberty_ports.py    Timing models against the block's port timing
# ============================================================================

import argparse
import os
import re
import sys

from check_views import Checker, liberty_pins, read_liberty

TOLERANCE_PS     = 5.0
REQUIRED_CORNERS = ("ss", "ff")
CONSTRAINTS      = {"setup": ("setup_rising", "setup_falling"), "hold": ("hold_rising", "hold_falling")}
OUTPUT_ARCS      = ("rising_edge", "falling_edge")

SOURCE = ("Sign-off keeps no timing figure for each port: its timing folder for each mode and corner holds\n"
          "endpoint slacks (output ports among them, against the SDC's budgets) and the worst paths, and\n"
          "nothing for each input. The reference is therefore an OpenSTA session of the views' own on the\n"
          "same database, SPEF and constraints as the model, with every port at the edge of its clock and\n"
          "no uncertainty or derate, which the top applies itself.")


# ----------------------------------------------------------------------------
# Reference report
# ----------------------------------------------------------------------------

def figure(text):
    return None if text == "none" else float(text)


def read_report(path):
    ports = {}
    ended = False
    header = []
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if line.startswith("#"):
            header.append(line[1:].strip())
            ended = ended or line.strip() == "# end"
            continue
        fields = line.split("\t")
        if ended or len(fields) != 6 or fields[1] not in ("input", "output"):
            raise ValueError(f"line {number} unparsed: {line[:80]!r}")
        name, direction, clock, load, first, second = fields
        ports[name] = {"direction": direction, "clock": clock, "load": float(load),
                       "first": figure(first), "second": figure(second)}
    if not ended:
        raise ValueError("no '# end' line, so the report is cut short")
    if not ports:
        raise ValueError("no port rows")
    return header[0] if header else "", ports


# ----------------------------------------------------------------------------
# Liberty tables
# ----------------------------------------------------------------------------

def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", text)]


def interpolate(axis, values, at):
    if len(axis) == 1:
        return values[0]
    upper = 1
    while upper < len(axis) - 1 and axis[upper] < at:
        upper += 1
    low, high = axis[upper - 1], axis[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (at - low) / (high - low)


def lookup(table, templates, load):
    """The table at zero transition and at the given load, extrapolated as an STA does."""
    values = numbers(table.attributes.get("values", ""))
    if table.name == "scalar":
        if len(values) != 1:
            raise ValueError(f"scalar table with {len(values)} values")
        return values[0]
    template = templates.get(table.name)
    if template is None:
        raise ValueError(f"no lu_table_template {table.name}")
    axes = []
    for index in (1, 2):
        variable = template.attributes.get(f"variable_{index}")
        if variable is None:
            break
        axis = numbers(table.attributes.get(f"index_{index}", template.attributes.get(f"index_{index}", "")))
        at = load if "capacitance" in variable else 0.0
        if not axis or "capacitance" not in variable and "transition" not in variable:
            raise ValueError(f"table axis {variable} not understood")
        axes.append((axis, at))
    if len(axes) == 1:
        axis, at = axes[0]
        if len(values) != len(axis):
            raise ValueError("table size differs from its index")
        return interpolate(axis, values, at)
    (rows, row_at), (columns, column_at) = axes
    if len(values) != len(rows) * len(columns):
        raise ValueError("table size differs from its indices")
    line = [interpolate(columns, values[i * len(columns):(i + 1) * len(columns)], column_at) for i in range(len(rows))]
    return interpolate(rows, line, row_at)


def extremes(pin, kinds, tables, templates, load):
    """The least and the largest value over the pin's arcs of these kinds, with their related pins."""
    found = []
    related = set()
    for timing in pin.find("timing"):
        if timing.attributes.get("timing_type") not in kinds:
            continue
        related.add(timing.attributes.get("related_pin"))
        for table in timing.children:
            if table.kind in tables:
                found.append(lookup(table, templates, load))
    if not found:
        return None, None, related
    return min(found), max(found), related


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(corner, library_path, report_path, top, check):
    for path in (library_path, report_path):
        if not os.path.exists(path) or not os.path.getsize(path):
            check.rule(False, f"{corner}: {path} " + ("missing" if not os.path.exists(path) else "empty"))
            return
    try:
        source, reference = read_report(report_path)
        library = read_liberty(library_path)
        _, pins = liberty_pins(library, top)
    except (ValueError, KeyError, UnicodeDecodeError) as error:
        check.rule(False, f"{corner}: unreadable: {error}")
        return
    check.note(f"{corner}: model {library_path}, reference {report_path} ({source})")
    templates = {template.name: template for template in library.find("lu_table_template")}

    missing = sorted(name for name in reference if name not in pins)
    check.rule(not missing, f"{corner}: every port of the reference is in the model (missing {missing[:4]})")

    compared = {"setup": 0, "hold": 0, "output": 0}
    misses = []
    differing = []
    largest = {"setup": 0.0, "hold": 0.0, "output": 0.0}
    early = []
    for name, port in sorted(reference.items()):
        pin = pins.get(name)
        if pin is None:
            continue
        if port["direction"] == "input":
            pairs = [("setup", port["first"], CONSTRAINTS["setup"]), ("hold", port["second"], CONSTRAINTS["hold"])]
            tables = ("rise_constraint", "fall_constraint")
            load = 0.0
        else:
            pairs = [("output", port["first"], OUTPUT_ARCS)]
            tables = ("cell_rise", "cell_fall")
            load = port["load"] + float(pin.attributes.get("capacitance", "0"))
        for kind, expected, arcs in pairs:
            try:
                least, value, related = extremes(pin, arcs, tables, templates, load)
            except ValueError as error:
                check.rule(False, f"{corner}: {name}: {error}")
                continue
            if value is None and expected is None:
                continue
            if value is None or expected is None:
                misses.append(f"{name} {kind} (model {value}, reference {expected})")
                continue
            if related != {port["clock"]}:
                misses.append(f"{name} {kind} related to {sorted(related)}, reference on {port['clock']}")
            compared[kind] += 1
            difference = value - expected
            if abs(difference) > abs(largest[kind]):
                largest[kind] = difference
            if abs(difference) > TOLERANCE_PS:
                differing.append((abs(difference), f"{name} {kind} model {value:.1f} ps, reference {expected:.1f} ps"))
            if kind == "output" and port["second"] is not None and least - port["second"] > TOLERANCE_PS:
                early.append(name)

    check.rule(not misses, f"{corner}: the model has an arc wherever the block has a path, and no other "
                           f"({len(misses)} differ: {misses[:3]})")
    check.rule(sum(compared.values()) > 0,
               f"{corner}: {compared['setup']} setup, {compared['hold']} hold and {compared['output']} "
               f"clock-to-output figures compared")
    differing.sort(reverse=True)
    check.rule(not differing,
               f"{corner}: every figure within {TOLERANCE_PS:g} ps of the reference (largest differences: "
               f"setup {largest['setup']:+.1f}, hold {largest['hold']:+.1f}, clock to output "
               f"{largest['output']:+.1f} ps; {len(differing)} beyond: {[text for _, text in differing[:3]]})")
    if early:
        check.note(f"{corner}: {len(early)} outputs change more than {TOLERANCE_PS:g} ps ahead of the model's "
                   f"shorter edge, because the model gives each output its latest arrival alone "
                   f"(first: {early[:3]})")


def main():
    parser = argparse.ArgumentParser(description="Compare a block's timing models with its port timing.")
    parser.add_argument("--corner", nargs=3, action="append", metavar=("NAME", "LIBERTY", "REPORT"), required=True)
    parser.add_argument("--top", default="nsanje_bie")
    arguments = parser.parse_args()
    check = Checker()
    print(SOURCE)
    names = [corner for corner, _, _ in arguments.corner]
    absent = [corner for corner in REQUIRED_CORNERS if corner not in names]
    check.rule(not absent, f"corners {names} include {list(REQUIRED_CORNERS)} (absent: {absent})")
    for corner, library, report in arguments.corner:
        compare(corner, library, report, arguments.top, check)
    print(f"{check.failures} rules failed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
