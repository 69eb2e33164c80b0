#!/usr/bin/env python3
# ============================================================================
# liberty_outputs.py    Output tables of a timing model from re-timed loads
# ============================================================================

import argparse
import math
import os
import sys

from check_liberty_ports import lookup, numbers
from check_views import liberty_pins, read_liberty

NO_LOAD_TOLERANCE_PS = 1.0
LOAD_MATCH_FF        = 1e-4
OUTPUT_ARCS          = ("rising_edge", "falling_edge")
TIMING_ATTRIBUTES    = ("related_pin", "timing_type", "timing_sense")
FIGURES              = {"cell_rise": "rise", "cell_fall": "fall",
                        "rise_transition": "rise_transition", "fall_transition": "fall_transition"}
DELAYS               = ("cell_rise", "cell_fall")


class Refused(Exception):
    pass


# ----------------------------------------------------------------------------
# Re-timed outputs
# ----------------------------------------------------------------------------

def figure(text):
    if text == "none":
        return None
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(f"figure {text!r} not finite")
    return value


def read_table(path):
    """Port -> list of (load, {rise, fall, rise_transition, fall_transition}), by rising load."""
    ports = {}
    header = []
    ended = False
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if line.startswith("#"):
            header.append(line[1:].strip())
            ended = ended or line.strip() == "# end"
            continue
        fields = line.split("\t")
        if ended or len(fields) != 6:
            raise Refused(f"{path} line {number} unparsed: {line[:80]!r}")
        try:
            load = float(fields[1])
            values = [figure(text) for text in fields[2:]]
        except ValueError as error:
            raise Refused(f"{path} line {number} unparsed: {error}")
        if any(value is None for value in values) and any(value is not None for value in values):
            raise Refused(f"{path} line {number}: {fields[0]} timed for one edge only")
        row = None if values[0] is None else dict(zip(("rise", "fall", "rise_transition", "fall_transition"), values))
        rows = ports.setdefault(fields[0], [])
        if at_load(rows, load)[1]:
            raise Refused(f"{path} line {number}: {fields[0]} timed twice at {load:g} fF")
        rows.append((load, row))
    if not ended:
        raise Refused(f"{path} has no '# end' line, so it is cut short")
    if not ports:
        raise Refused(f"{path} has no port rows")
    for rows in ports.values():
        rows.sort(key=lambda item: item[0])
    return (header[0] if header else ""), ports


def at_load(rows, load):
    for value, row in rows:
        if abs(value - load) <= LOAD_MATCH_FF:
            return row, True
    return None, False


# ----------------------------------------------------------------------------
# Model tables
# ----------------------------------------------------------------------------

def load_axis(table, templates):
    template = templates.get(table.name)
    if template is None:
        raise Refused(f"no lu_table_template {table.name}")
    variables = [template.attributes.get(f"variable_{index}") for index in (1, 2, 3)]
    if variables != ["total_output_net_capacitance", None, None]:
        raise Refused(f"template {table.name} is not a table over load alone ({[v for v in variables if v]})")
    axis = numbers(table.attributes.get("index_1", template.attributes.get("index_1", "")))
    if not axis or len(numbers(table.attributes.get("values", ""))) != len(axis):
        raise Refused(f"table over template {table.name} differs in size from its index")
    return axis


def output_tables(library, top):
    """(pin name, related pin, table group) for every table of every clocked output arc."""
    cell, pins = liberty_pins(library, top)
    tables = []
    for bus in cell.find("bus"):
        if bus.find("timing"):
            raise Refused(f"bus {bus.name} carries timing of its own, which is not rewritten")
    for name, pin in sorted(pins.items()):
        if pin.kind != "pin" or pin.attributes.get("direction") != "output":
            continue
        related = set()
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            if kind not in OUTPUT_ARCS:
                raise Refused(f"{name}: timing_type {kind} on an output is not rewritten")
            unknown = sorted(set(timing.attributes) - set(TIMING_ATTRIBUTES))
            if unknown:
                raise Refused(f"{name}: timing attributes {unknown} unparsed")
            related.add(timing.attributes.get("related_pin"))
            for table in timing.children:
                if table.kind not in FIGURES:
                    raise Refused(f"{name}: group {table.kind} in a timing group unparsed")
                tables.append((name, timing.attributes.get("related_pin"), table))
        if len(related) > 1:
            raise Refused(f"{name}: arcs from {sorted(related)}, but the table gives one figure an output")
        others = [child.kind for child in pin.children if child.kind != "timing"]
        if others:
            raise Refused(f"{name}: groups {others} unparsed")
        loads = sorted(set(pin.attributes) & {"rise_capacitance", "fall_capacitance", "capacitance_range"})
        if related and loads:
            raise Refused(f"{name}: {loads} not rewritten")
    if not tables:
        raise Refused("no output arc in the model")
    return tables


# ----------------------------------------------------------------------------
# Rewrite
# ----------------------------------------------------------------------------

def rewrite(model_path, table_path, out_path, top):
    try:
        library = read_liberty(model_path)
    except (OSError, ValueError, UnicodeDecodeError) as error:
        raise Refused(f"{model_path} unreadable: {error}")
    templates = {template.name: template for template in library.find("lu_table_template")}
    try:
        tables = output_tables(library, top)
    except (ValueError, KeyError) as error:
        raise Refused(f"{model_path}: {error}")
    source, timed = read_table(table_path)
    print(f"model {model_path}, outputs {table_path} ({source})")

    # Every pin on both sides
    model_pins = {name for name, _, _ in tables}
    absent = sorted(model_pins - set(timed))
    if absent:
        raise Refused(f"{len(absent)} outputs of the model have no row in the table: {absent[:4]}")
    _, pins = liberty_pins(library, top)
    unknown = sorted(name for name in timed if name not in pins)
    if unknown:
        raise Refused(f"{len(unknown)} ports of the table are not pins of the model: {unknown[:4]}")
    untimed = sorted(name for name in model_pins if all(row is None for _, row in timed[name]))
    if untimed:
        raise Refused(f"{len(untimed)} outputs with an arc in the model have no path in the table: {untimed[:4]}")
    extra = sorted(name for name, rows in timed.items()
                   if name not in model_pins and any(row is not None for _, row in rows))
    if extra:
        raise Refused(f"{len(extra)} outputs with a path in the table have no arc in the model: {extra[:4]}")

    # Each delay at no load must be the model's own figure
    edits = []
    offsets = []
    rising = []
    largest = {kind: (0.0, None) for kind in FIGURES}
    for name, related, table in tables:
        axis = load_axis(table, templates)
        rows = timed[name]
        key = FIGURES[table.kind]
        if table.kind in DELAYS:
            zero, found = at_load(rows, 0.0)
            if not found or zero is None:
                raise Refused(f"{name}: no re-timed figure at no load")
            # Nothing on the pin is the model's own pin capacitance as load
            try:
                written = lookup(table, templates, float(pins[name].attributes.get("capacitance", "0")))
            except ValueError as error:
                raise Refused(f"{name} {table.kind}: {error}")
            offsets.append((zero[key] - written, f"{name} {table.kind} model {written:.2f} ps, "
                                                f"re-timed {zero[key]:.2f} ps"))
        values = []
        for load in axis:
            row, found = at_load(rows, load)
            if not found or row is None:
                raise Refused(f"{name}: no re-timed figure at {load:g} fF, an index of its {table.kind} table")
            values.append(row[key])
        if any(later < earlier - 0.1 for earlier, later in zip(values, values[1:])):
            rising.append(f"{name} {table.kind}")
        change = values[-1] - numbers(table.attributes["values"])[-1]
        if abs(change) > abs(largest[table.kind][0]):
            largest[table.kind] = (change, name)
        edits.append((table, values))

    offsets.sort(key=lambda offset: -abs(offset[0]))
    beyond = [text for offset, text in offsets if abs(offset) > NO_LOAD_TOLERANCE_PS]
    if beyond:
        raise Refused(f"{len(beyond)} delays at no load differ from the model's by more than "
                      f"{NO_LOAD_TOLERANCE_PS:g} ps, so the table does not time the model's arcs: {beyond[:3]}")
    if rising:
        raise Refused(f"{len(rising)} re-timed tables fall as the load rises, so a load was timed stale: {rising[:3]}")
    print(f"{len(offsets)} delays at no load within {NO_LOAD_TOLERANCE_PS:g} ps of the model's "
          f"(largest {offsets[0][0]:+.3f} ps: {offsets[0][1]})")

    # Values replaced in place, last first so that earlier spans hold. The
    # model gives each output its own net's capacitance as pin capacitance,
    # which a reader adds to the load, and the re-timed figures hold that net
    # already, so it is set to zero.
    replacements = [(table.spans["values"], '"' + ",".join(f"{value:.5f}" for value in values) + '"')
                    for table, values in edits]
    removed = []
    for name in sorted(model_pins):
        if "capacitance" in pins[name].spans:
            replacements.append((pins[name].spans["capacitance"], "0.0000"))
            removed.append((float(pins[name].attributes["capacitance"]), name))
    text = library.text
    for (start, end), value in sorted(replacements, reverse=True):
        text = text[:start] + value + text[end:]
    if "comment" in library.spans:
        start, end = library.spans["comment"]
        text = text[:start] + '"Output tables re-timed at each load on the block\'s parasitics"' + text[end:]
    partial = out_path + ".partial"
    with open(partial, "w") as handle:
        handle.write(text)

    # Read back before the model takes its name
    try:
        reread = output_tables(read_liberty(partial), top)
    except (Refused, ValueError) as error:
        os.remove(partial)
        raise Refused(f"the rewritten model reads back wrongly: {error}")
    if len(reread) != len(edits):
        os.remove(partial)
        raise Refused(f"the rewritten model reads back with {len(reread)} tables, not {len(edits)}")
    for (name, _, table), (_, values) in zip(reread, edits):
        if len(numbers(table.attributes["values"])) != len(values) or \
                any(abs(a - b) > 1e-4 for a, b in zip(numbers(table.attributes["values"]), values)):
            os.remove(partial)
            raise Refused(f"{name} {table.kind} reads back differently from what was written")
    _, reread_pins = liberty_pins(read_liberty(partial), top)
    if any(float(reread_pins[name].attributes.get("capacitance", "0")) != 0.0 for name in model_pins):
        os.remove(partial)
        raise Refused("an output of the rewritten model keeps its pin capacitance")
    os.replace(partial, out_path)

    for kind, (change, name) in largest.items():
        if name:
            print(f"largest change of {kind} at the last load: {change:+.1f} ps ({name})")
    if removed:
        print(f"pin capacitance set to zero on {len(removed)} outputs (largest {max(removed)[0]:.2f} fF, {max(removed)[1]})")
    print(f"{len(model_pins)} outputs, {len(edits)} tables rewritten into {out_path}")


def main():
    parser = argparse.ArgumentParser(description="Rewrite a timing model's output tables from re-timed loads.")
    parser.add_argument("model")
    parser.add_argument("table")
    parser.add_argument("out")
    parser.add_argument("--top", default="nsanje_bie")
    arguments = parser.parse_args()
    for path in (arguments.model, arguments.table):
        if not os.path.exists(path) or not os.path.getsize(path):
            print(f"FAIL  {path} " + ("missing" if not os.path.exists(path) else "empty"))
            sys.exit(1)
    try:
        rewrite(arguments.model, arguments.table, arguments.out, arguments.top)
    except Refused as error:
        print(f"FAIL  {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
