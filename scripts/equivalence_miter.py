#!/usr/bin/env python3
# ============================================================================
# equivalence_miter.py    Ungated registers and pairings in the miter
# ============================================================================

import re
import sys

CELL = re.compile(r"^(\s*)cell (\S+) (\S+)$")
CONNECT = re.compile(r"^\s*connect \\(\S+) (.+)$")
PARAMETER = re.compile(r"^\s*parameter \\(\S+) (.+)$")
SIMPLE = re.compile(r"^\\\S+( \[\d+(:\d+)?\])?$")


def read_cells(lines):
    """Cell blocks of the one module: start and end lines, type, ports, parameters."""
    cells = []
    index = 0
    while index < len(lines):
        found = CELL.match(lines[index])
        if not found:
            index += 1
            continue
        start = index
        ports = {}
        parameters = {}
        while lines[index].strip() != "end":
            port = CONNECT.match(lines[index])
            if port:
                ports[port.group(1)] = port.group(2)
            parameter = PARAMETER.match(lines[index])
            if parameter:
                parameters[parameter.group(1)] = parameter.group(2)
            index += 1
        cells.append({"start": start, "end": index, "type": found.group(2), "name": found.group(3),
                      "ports": ports, "parameters": parameters})
        index += 1
    return cells


def width_of(cell):
    return int(cell["parameters"]["WIDTH"])


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: equivalence_miter.py MITER.il OUT.il")
    lines = open(sys.argv[1]).read().splitlines()
    modules = [line for line in lines if line.startswith("module ")]
    if modules.count("module \\nsanje_bie_miter") != 1:
        sys.exit("equivalence_miter.py: no flattened module nsanje_bie_miter")
    cells = read_cells(lines)

    # Clock gates
    gates = {}
    for cell in cells:
        if cell["type"] == "\\ICGx2_ASAP7_75t_L":
            gates[cell["ports"]["GCLK"]] = cell
    if not gates:
        sys.exit("equivalence_miter.py: no clock gate found")

    added = []
    wires = []
    replaced = {}
    enables = {}
    serial = 0

    def new_wire(width=1):
        nonlocal serial
        serial += 1
        name = f"$equivalence${serial}"
        wires.append(f"  wire width {width} {name}")
        return name

    for gated_clock, gate in gates.items():
        enable = new_wire()
        added.extend([
            f"  cell $or $equivalence$gate{len(enables)}",
            "    parameter \\A_SIGNED 0", "    parameter \\A_WIDTH 1", "    parameter \\B_SIGNED 0",
            "    parameter \\B_WIDTH 1", "    parameter \\Y_WIDTH 1",
            f"    connect \\A {gate['ports']['ENA']}", f"    connect \\B {gate['ports']['SE']}",
            f"    connect \\Y {enable}", "  end"])
        enables[gated_clock] = (gate["ports"]["CLK"], enable)
        replaced[gate["start"]] = []

    # Gated registers take the enable on the ungated clock
    converted = 0
    for cell in cells:
        clock = cell["ports"].get("CLK")
        if clock not in enables:
            continue
        if cell["type"] != "$dff":
            sys.exit(f"equivalence_miter.py: {cell['type']} {cell['name']} on a gated clock")
        source, enable = enables[clock]
        width = width_of(cell)
        replaced[cell["start"]] = [
            f"  cell $dffe {cell['name']}",
            "    parameter \\CLK_POLARITY 1'1", "    parameter \\EN_POLARITY 1'1",
            f"    parameter \\WIDTH {width}",
            f"    connect \\CLK {source}", f"    connect \\EN {enable}",
            f"    connect \\D {cell['ports']['D']}", f"    connect \\Q {cell['ports']['Q']}", "  end"]
        converted += 1

    # Registers of the same name in both copies are merged: the gate's copy
    # is removed and its output driven from the frozen copy, and the next
    # states of the two must be equal. Induction then rests on equal pairs,
    # and synthesis of the proof merges the logic that did not change.
    registers = {}
    for cell in cells:
        if cell["type"] in ("$dff", "$dffe"):
            registers[cell["ports"]["Q"]] = cell
    for cell in cells:
        if cell["type"] not in ("$dff", "$dffe", "\\ICGx2_ASAP7_75t_L") and cell["type"].startswith("$") \
                and "Q" in cell["ports"]:
            sys.exit(f"equivalence_miter.py: register type {cell['type']} of {cell['name']} not handled")

    def next_state(cell, output):
        """Signal of the register's next state, with output as its present state."""
        if cell["ports"]["CLK"] in enables:
            enable = enables[cell["ports"]["CLK"]][1]
        elif cell["type"] == "$dffe":
            enable = cell["ports"]["EN"]
        else:
            return cell["ports"]["D"]
        width = width_of(cell)
        value = new_wire(width)
        added.extend([
            f"  cell $mux $equivalence$next{len(added)}", f"    parameter \\WIDTH {width}",
            f"    connect \\A {output}", f"    connect \\B {cell['ports']['D']}",
            f"    connect \\S {enable}", f"    connect \\Y {value}", "  end"])
        return value

    pairs = 0
    unpaired = []
    merged = []
    for signal, cell in sorted(registers.items()):
        if not signal.startswith("\\gold.") or not SIMPLE.match(signal):
            continue
        partner = "\\gate." + signal[len("\\gold."):]
        other = registers.get(partner)
        if other is None or width_of(other) != width_of(cell):
            unpaired.append(signal)
            continue
        gold_next = next_state(cell, signal)
        gate_next = next_state(other, signal)
        equal = new_wire()
        width = width_of(cell)
        added.extend([
            f"  cell $eq $equivalence$compare{pairs}",
            "    parameter \\A_SIGNED 0", f"    parameter \\A_WIDTH {width}", "    parameter \\B_SIGNED 0",
            f"    parameter \\B_WIDTH {width}", "    parameter \\Y_WIDTH 1",
            f"    connect \\A {gold_next}", f"    connect \\B {gate_next}", f"    connect \\Y {equal}", "  end",
            f"  cell $assert $equivalence$assert{pairs}",
            f"    connect \\A {equal}", "    connect \\EN 1'1", "  end"])
        merged.append(f"  connect {partner} {signal}")
        replaced[other["start"]] = []
        pairs += 1
    added.extend(merged)

    # Output
    out = []
    index = 0
    module_end = None
    in_miter = False
    for number, line in enumerate(lines):
        if line == "module \\nsanje_bie_miter":
            in_miter = True
        if in_miter and line == "end":
            module_end = number
            in_miter = False
    while index < len(lines):
        if lines[index] == "module \\nsanje_bie_miter":
            out.append(lines[index])
            out.extend(wires)
            index += 1
            continue
        if index == module_end:
            out.extend(added)
        if index in replaced:
            out.extend(replaced[index])
            while lines[index].strip() != "end":
                index += 1
            index += 1
            continue
        out.append(lines[index])
        index += 1
    open(sys.argv[2], "w").write("\n".join(out) + "\n")

    print(f"clock gates {len(gates)}, gated registers {converted}, register pairs {pairs}")
    print(f"frozen registers without a partner of the same name and width: {len(unpaired)}")
    for signal in unpaired:
        print(f"  {signal}")
    partners = {"\\gate." + signal[len("\\gold."):] for signal in registers if signal.startswith("\\gold.")}
    added_registers = [signal for signal in registers if signal.startswith("\\gate.") and signal not in partners]
    print(f"present registers without a partner: {len(added_registers)}")
    for signal in sorted(added_registers):
        print(f"  {signal}")


if __name__ == "__main__":
    main()
