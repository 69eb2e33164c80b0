#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py    Standard-cell power by unit and clock gate
# ============================================================================

import argparse
import collections
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_power_ratio as power_ratio  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
NAME = "power_breakdown"
WINDOWS = ("workload", "virus")
CLOCKS = ("clk", "reg_clk")
POWER_LINE = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$")
INDEX = re.compile(r"\\\[\d+\\\]")
UNIT = re.compile(r"^(u_\w+)\.")


def fail(text):
    print(f"FAIL  {NAME}: {text}")
    sys.exit(1)


def is_register(master):
    return master.startswith(("SDF", "DFF", "ASYNC", "DLL", "DHL"))


def is_gate(master):
    return master.startswith("ICG")


def is_buffer(master):
    return master.startswith(("BUF", "INV", "HB", "CKINV"))


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

def run_openroad(window, arguments):
    stem = arguments.out / f"breakdown_{window}"
    environment = dict(os.environ,
                       BIE_LIBS=" ".join(str(path) for path in power_ratio.libraries("TT")
                                         + [power_ratio.macro_library()]),
                       BIE_ODB=str(arguments.odb), BIE_SDC=str(arguments.sdc), BIE_SPEF=str(arguments.spef),
                       BIE_SAIF=str(arguments.activity / f"{window}.saif"), BIE_SCOPE="nsanje_bie_tb/dut",
                       BIE_OUT=str(stem))
    log = arguments.out / f"breakdown_{window}.log"
    result = subprocess.run(["openroad", "-no_splash", "-exit", str(ROOT / "flow/scripts/power_breakdown.tcl")],
                            capture_output=True, text=True, timeout=1800, env=environment)
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"openroad exited with {result.returncode}, see {log}")
    return stem


def read_instances(stem):
    report = Path(f"{stem}.instances.rpt")
    if not report.is_file():
        fail(f"{report} does not exist")
    power = {}
    for line in report.read_text().splitlines():
        found = POWER_LINE.match(line)
        if found and re.match(r"^[0-9.]+e[-+]\d+$", found.group(1)):
            power[found.group(5)] = float(found.group(4))
    if not power:
        fail(f"{report} holds no instance")
    return power


def read_connections(stem):
    table = Path(f"{stem}.connections.tsv")
    if not table.is_file():
        fail(f"{table} does not exist")
    masters = {}
    pins = collections.defaultdict(dict)
    nets = collections.defaultdict(list)
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"{table}:{number}: unparsed line '{line[:80]}'")
        instance, master, pin, direction, net = fields
        masters[instance] = master
        pins[instance][pin] = (net, direction)
        nets[net].append((instance, pin, direction))
    return masters, pins, nets


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

def clock_owners(masters, pins, nets):
    """The gate, or the clock port, that clocks each clock cell and register."""
    owner = {}
    pending = [(clock, f"ungated {clock}") for clock in CLOCKS]
    seen = set()
    while pending:
        net, source = pending.pop()
        for instance, pin, direction in nets.get(net, []):
            if direction != "INPUT" or instance in seen:
                continue
            master = masters[instance]
            if is_gate(master) and pin == "CLK":
                owner[instance] = source
                seen.add(instance)
                pending.append((pins[instance]["GCLK"][0], instance))
            elif is_register(master) and pin == "CLK":
                owner[instance] = source
            elif is_buffer(master):
                owner[instance] = source
                seen.add(instance)
                pending.extend((net, source) for net, way in pins[instance].values() if way == "OUTPUT")
    return owner


def gate_group(gate):
    return INDEX.sub("[]", gate).split(".u_icg")[0]


def units(masters, pins, nets):
    """Unit of each instance: from its name, else from the loads it drives."""
    unit = {}
    for instance in masters:
        found = UNIT.match(instance) or next(
            (UNIT.match(net) for net, way in pins[instance].values() if way == "OUTPUT" and UNIT.match(net)), None)
        if found:
            unit[instance] = found.group(1)
    changed = True
    while changed:
        changed = False
        for instance in masters:
            if instance in unit:
                continue
            votes = collections.Counter(unit[load] for net, way in pins[instance].values() if way == "OUTPUT"
                                        for load, _, load_way in nets[net] if load_way == "INPUT" and load in unit)
            if votes:
                unit[instance] = votes.most_common(1)[0][0]
                changed = True
    return unit


def classify(masters, pins, nets):
    owner = clock_owners(masters, pins, nets)
    unit = units(masters, pins, nets)
    groups = {}
    for instance, master in masters.items():
        if master.startswith(("fakeregfile", "TAPCELL", "FILLER", "DECAP")):
            continue
        source = owner.get(instance)
        if is_gate(master):
            groups[instance] = ("gated bank", gate_group(instance))
        elif source is not None and not is_register(master):
            if source.startswith("ungated"):
                kind = "trim pads" if instance.startswith("clkpad_") else "buffers"
                groups[instance] = ("clock tree", f"{source}, {kind}")
            else:
                groups[instance] = ("gated bank", gate_group(source))
        elif is_register(master):
            if source is None or source.startswith("ungated"):
                groups[instance] = ("registers", unit.get(instance, "top"))
            else:
                groups[instance] = ("gated bank", gate_group(source))
        else:
            groups[instance] = ("combinational", unit.get(instance, "top"))
    return groups


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(title, rows, totals):
    print(f"\n{title}")
    print(f"  {'Group':60s} {'Cells':>6s} {'Workload mW':>12s} {'Virus mW':>9s} {'Ratio':>6s}")
    for key, (count, workload, virus) in sorted(rows.items(), key=lambda item: -item[1][1]):
        ratio = f"{virus / workload:6.2f}" if workload > 0 else "     -"
        print(f"  {key:60s} {count:6d} {1000 * workload:12.3f} {1000 * virus:9.3f} {ratio}")
    count, workload, virus = totals
    print(f"  {'all standard cells':60s} {count:6d} {1000 * workload:12.3f} {1000 * virus:9.3f} "
          f"{virus / workload:6.2f}")


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the two power windows by unit and clock gate")
    parser.add_argument("--odb", type=Path, help="final database")
    parser.add_argument("--sdc", type=Path, help="functional constraints")
    parser.add_argument("--spef", type=Path, help="parasitics of the final database")
    parser.add_argument("--activity", type=Path, help="folder of check_power_ratio.py with workload.saif and virus.saif")
    parser.add_argument("--reports", type=Path, help="folder of an earlier breakdown, read again without openroad")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    arguments.out = arguments.out.resolve()
    arguments.out.mkdir(parents=True, exist_ok=True)

    stems = {}
    if arguments.reports:
        stems = {window: arguments.reports / f"breakdown_{window}" for window in WINDOWS}
    else:
        for path in (arguments.odb, arguments.sdc, arguments.spef):
            if path is None or not path.is_file():
                fail(f"{path} does not exist; --odb, --sdc and --spef are needed without --reports")
        for window in WINDOWS:
            if arguments.activity is None or not (arguments.activity / f"{window}.saif").is_file():
                fail(f"no {window}.saif in {arguments.activity}")
        arguments.odb, arguments.sdc, arguments.spef = (path.resolve() for path in
                                                      (arguments.odb, arguments.sdc, arguments.spef))
        arguments.activity = arguments.activity.resolve()
        for window in WINDOWS:
            stems[window] = run_openroad(window, arguments)

    masters, pins, nets = read_connections(stems["workload"])
    groups = classify(masters, pins, nets)
    power = {window: read_instances(stems[window]) for window in WINDOWS}
    missing = [instance for instance in groups if any(instance not in power[window] for window in WINDOWS)]
    if missing:
        fail(f"{len(missing)} instances have no power, the first {missing[0]}")

    by_group = collections.defaultdict(lambda: [0, 0.0, 0.0])
    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0])
    totals = [0, 0.0, 0.0]
    for instance, (kind, group) in groups.items():
        workload, virus = power["workload"][instance], power["virus"][instance]
        unit = UNIT.match(group + ".")
        for row in (by_group[f"{kind}: {group}"], by_kind[kind],
                    by_unit[f"{unit.group(1) if unit else group}, {kind}"], totals):
            row[0] += 1
            row[1] += workload
            row[2] += virus

    table("By kind", by_kind, totals)
    table("By unit and kind", by_unit, totals)
    table("By group (each clock gate group with its registers and gated branch)", by_group, totals)


if __name__ == "__main__":
    main()
