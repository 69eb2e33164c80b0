#!/usr/bin/env python3
# ============================================================================
# check_shift_exceptions.py    Structural proof of the shift-mode exceptions
# ============================================================================

import argparse
import gzip
import os
import re
import sys
from fnmatch import fnmatchcase
from itertools import product
from pathlib import Path

NAME = "check_shift_exceptions"
ROOT = Path(__file__).resolve().parent.parent
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
GROUPS = ["INVBUF", "SEQ", "SIMPLE", "AO", "OA"]
SIGNOFF_HELPER = "/opt/signoff/sdc.tcl"

# Commands that remove, move or split path checks
EXCEPTIONS = {"set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_disable_timing",
              "set_clock_groups", "set_case_analysis", "set_logic_zero", "set_logic_one", "set_logic_dc"}

# The one exception form that is proven here: a false path to one input pin
# of every cell whose master matches a pattern, from anywhere or from the
# registers only
PIN_FALSE_PATH = re.compile(r'^set_false_path(\s+-(?:setup|hold))?(\s+-from\s+\[all_registers\])?'
                            r'\s+-to\s+\[get_pins\s+-of_objects\s+'
                            r'\[get_cells\s+-filter\s+"ref_name\s+=~\s+([\w*?]+)"\]\s+'
                            r'-filter\s+"lib_pin_name\s+==\s+(\w+)"\]$')
CASE_ANALYSIS = re.compile(r"^set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]$")

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", re.M)
INPUT = re.compile(r"^\s*input\s+(?:\[\d+:\d+\]\s*)?([^;]+);", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}


def fail(text):
    print(f"FAIL  {NAME}: {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

def read_sdc(path):
    """The exceptions and case analysis of one SDC, each command on one line."""
    if not path.is_file():
        fail(f"{path} does not exist")
    commands, pending = [], None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        first, text = (pending or (number, ""))
        text = f"{text} {line.strip()}"
        if text.endswith("\\"):
            pending = (first, text[:-1])
            continue
        pending = None
        commands.append((first, " ".join(text.split())))

    exceptions, cases = [], {}
    for number, line in commands:
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        if command == "source" and line != f"source {SIGNOFF_HELPER}":
            fail(f"{path}:{number} sources another file, which this check does not follow")
        if command not in EXCEPTIONS:
            continue
        case = CASE_ANALYSIS.match(line)
        if case:
            cases[case.group(2)] = int(case.group(1))
            continue
        found = PIN_FALSE_PATH.match(line)
        if found is None:
            fail(f"{path}:{number} has an exception that this check cannot prove: {line}")
        exceptions.append((number, found.group(3), found.group(4), line))
    return exceptions, cases


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def read_netlist(path):
    """Instances as name: (master, {pin: net}), every net's pins, inputs and assigns."""
    if not path.is_file():
        fail(f"{path} does not exist")
    text = re.sub(r"\(\*.*?\*\)", "", path.read_text(), flags=re.S)
    instances, pins_of_net = {}, {}
    for master, name, body in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        name = name.strip()
        pins = {pin: net.strip() for pin, net in PIN.findall(body) if net}
        instances[name] = (master, pins)
        for pin, net in pins.items():
            pins_of_net.setdefault(net, []).append((name, pin))
    if not instances:
        fail(f"no instances found in {path}")
    inputs = {word.strip() for group in INPUT.findall(text) for word in group.split(",")}
    assigns = {target.strip(): source.strip() for target, source in ASSIGN.findall(text)}
    return instances, pins_of_net, inputs, assigns


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Liberty:
    def __init__(self):
        self.folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
        self.texts = {}
        self.cells = {}

    def text(self, path):
        if path not in self.texts:
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as handle:
                self.texts[path] = handle.read()
        return self.texts[path]

    def cell(self, master):
        """Pin directions and functions, and the next state, of one cell."""
        if master in self.cells:
            return self.cells[master]
        flavour = FLAVOURS.get(master.rsplit("_", 1)[-1])
        if flavour is None:
            fail(f"{master} is not an ASAP7 standard cell")
        for group in GROUPS:
            files = sorted(self.folder.glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if len(files) != 1:
                fail(f"expected one {group} {flavour} TT library in {self.folder}, found {len(files)}")
            text = self.text(files[0])
            start = text.find(f"cell ({master})")
            if start >= 0:
                break
        else:
            fail(f"{master} is in no ASAP7 {flavour} library")
        end = text.find("\n  cell (", start + 1)
        body = text[start:end if end > 0 else len(text)]

        pins = {}
        for found in re.finditer(r"\n\s*pin \((\w+)\)\s*\{", body):
            group = body[found.end():body.find("\n    pin (", found.end())]
            direction = re.search(r"direction\s*:\s*(\w+)", group)
            function = re.match(r"[^{}]*?function\s*:\s*\"([^\"]+)\"", group)
            if direction is None:
                fail(f"no direction for {master}/{found.group(1)} in the Liberty")
            pins[found.group(1)] = (direction.group(1), function.group(1) if function else None)
        state = re.search(r"\bff \(\w+,\s*\w+\)\s*\{[^{}]*?next_state\s*:\s*\"([^\"]+)\"", body)
        self.cells[master] = (pins, state.group(1) if state else None)
        return self.cells[master]

    def direction(self, master, pin):
        pins, _ = self.cell(master)
        if pin not in pins:
            fail(f"{master} has no pin {pin} in the Liberty")
        return pins[pin][0]

    def repeater(self, master):
        """(input pin, inverts) for a buffer or an inverter, None for any other cell."""
        pins, state = self.cell(master)
        inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
        outputs = [(pin, function) for pin, (direction, function) in pins.items() if direction == "output"]
        if state or len(inputs) != 1 or len(outputs) != 1 or outputs[0][1] is None:
            return None
        values = [evaluate(outputs[0][1], {inputs[0]: level}, master) for level in (0, 1)]
        return {(0, 1): (inputs[0], False), (1, 0): (inputs[0], True)}.get(tuple(values))


def evaluate(expression, bindings, master):
    """A Liberty Boolean function: ! and ' negate, * and & and, + and | or, ^ exclusive or."""
    text = re.sub(r"([A-Za-z_]\w*)\s*'", r"!\1", expression)
    if re.search(r"[^\w\s!*&+|^()]", text):
        fail(f"unparsed function '{expression}' of {master}")
    text = text.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    text = text.replace("+", " or ").replace("|", " or ").replace("^", " != ")
    names = set(re.findall(r"\b[A-Za-z_]\w*\b", text)) - {"not", "and", "or"}
    if names - set(bindings):
        fail(f"function '{expression}' of {master} uses {', '.join(sorted(names - set(bindings)))}")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: m.group(1) if m.group(1) in ("not", "and", "or")
                  else str(bindings[m.group(1)]), text)
    try:
        return int(bool(eval(text, {"__builtins__": {}})))
    except Exception:
        fail(f"unparsed function '{expression}' of {master}")


def scan_select(liberty, master, pin):
    """The SE value under which the flop's next state ignores pin and follows SI."""
    pins, state = liberty.cell(master)
    if state is None or "SE" not in pins or "SI" not in pins or pin not in pins:
        fail(f"{master} is not a scan flop with pins SE, SI and {pin}")
    names = sorted(set(re.findall(r"\b[A-Za-z_]\w*\b", state)) - {"SE", pin})
    for select in (0, 1):
        ignores, follows = True, False
        for values in product((0, 1), repeat=len(names)):
            bindings = dict(zip(names, values), SE=select)
            low = evaluate(state, {**bindings, pin: 0}, master)
            high = evaluate(state, {**bindings, pin: 1}, master)
            ignores &= low == high
            if "SI" in names:
                flipped = dict(bindings, SI=1 - bindings["SI"])
                follows |= evaluate(state, {**flipped, pin: 0}, master) != low
        if ignores and follows:
            return select
    fail(f"no value of SE makes {master} ignore {pin} and follow SI (next state '{state}')")


# ----------------------------------------------------------------------------
# Scan enable network
# ----------------------------------------------------------------------------

class EnableTrace:
    """Follows a net back to an input port through buffers and inverters."""

    def __init__(self, netlist, liberty):
        self.instances, self.pins_of_net, self.inputs, self.assigns = netlist
        self.liberty = liberty
        self.known = {}

    def source(self, net):
        """(input port, inverters, repeaters on the way), or an error text."""
        chain = []
        while True:
            if net in self.known:
                result = self.known[net]
                break
            if net in (entry[0] for entry in chain):
                result = f"loop through net {net}"
                break
            if net in self.inputs:
                result = self.known[net] = (net, 0, 0)
                break
            if net in self.assigns:
                chain.append((net, 0, 0))
                net = self.assigns[net]
                continue

            drivers = [(name, pin) for name, pin in self.pins_of_net.get(net, [])
                       if self.liberty.direction(self.instances[name][0], pin) != "input"]
            if len(drivers) != 1:
                result = f"net {net} has {len(drivers)} drivers"
                break
            name, pin = drivers[0]
            master, pins = self.instances[name]
            repeater = self.liberty.repeater(master)
            if repeater is None:
                result = f"net {net} is driven by {name} ({master}), not a buffer or inverter"
                break
            data_in, inverts = repeater
            if pins.get(data_in) is None:
                result = f"{name}/{data_in} is unconnected"
                break
            chain.append((net, int(inverts), 1))
            net = pins[data_in]

        # Every net on the way keeps its own result
        for net, inverts, step in reversed(chain):
            if not isinstance(result, str):
                port, inversions, depth = result
                result = (port, inversions + inverts, depth + step)
            self.known[net] = result
        return result


# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shift-mode false paths proven on the netlist")
    parser.add_argument("--netlist", type=Path, required=True, help="final Verilog netlist")
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints/shift.sdc", help="shift-mode SDC")
    parser.add_argument("--enable", default="scan_en", help="scan enable port")
    arguments = parser.parse_args()

    exceptions, cases = read_sdc(arguments.sdc)
    if arguments.enable not in cases:
        fail(f"{arguments.sdc} sets no case analysis on {arguments.enable}")
    enable_value = cases[arguments.enable]
    if not exceptions:
        fail(f"{arguments.sdc} has no exception to prove")

    netlist = read_netlist(arguments.netlist)
    instances = netlist[0]
    liberty = Liberty()
    trace = EnableTrace(netlist, liberty)

    proven = 0
    for number, pattern, pin, line in exceptions:
        matched = sorted(name for name, (master, _) in instances.items() if fnmatchcase(master, pattern))
        if not matched:
            fail(f"line {number} matches no cell in {arguments.netlist}: {line}")

        misses = {}
        depths, inverters = [], []
        masters = sorted({instances[name][0] for name in matched})
        select = {master: scan_select(liberty, master, pin) for master in masters}
        for name in matched:
            master, pins = instances[name]
            if pins.get(pin) is None:
                misses.setdefault(f"{pin} unconnected", []).append(name)
                continue
            if pins.get("SE") is None:
                misses.setdefault("SE unconnected", []).append(name)
                continue
            result = trace.source(pins["SE"])
            if isinstance(result, str):
                misses.setdefault(result, []).append(name)
                continue
            port, inversions, depth = result
            if port != arguments.enable:
                misses.setdefault(f"SE from port {port}", []).append(name)
            elif enable_value ^ (inversions % 2) != select[master]:
                plural = "s" if inversions != 1 else ""
                misses.setdefault(f"SE through {inversions} inverter{plural}, so at the wrong level in shift",
                                  []).append(name)
            else:
                depths.append(depth)
                inverters.append(inversions)

        if misses:
            for reason, names in sorted(misses.items()):
                print(f"  {len(names)} flops: {reason}")
                for entry in names[:5]:
                    print(f"    {entry}")
            fail(f"line {number}: {sum(map(len, misses.values()))} of {len(matched)} {pattern} flops "
                 f"cannot be shown to ignore {pin} in shift")
        counts = sorted(set(inverters))
        print(f"  line {number}: {len(matched)} {pin} pins of {', '.join(masters)}; SE from {arguments.enable} "
              f"through {min(depths)} to {max(depths)} repeaters, with {' or '.join(map(str, counts))} inverters")
        proven += len(matched)

    print(f"PASS  {NAME}: {len(exceptions)} exception{'s' if len(exceptions) != 1 else ''} over {proven} pins, "
          f"each on a scan flop held on SI by {arguments.enable} = {enable_value}")


if __name__ == "__main__":
    main()
