#!/usr/bin/env python3
# ============================================================================
# check_scan_shift.py    Shift simulation through every scan chain
# ============================================================================

import argparse
import gzip
import os
import re
import sys
import time
from itertools import product
from pathlib import Path

from check_xprop import MACRO_MODEL, ROOT, asap7_models, run

NAME = "check_scan_shift"
CHAINS = 16
BENCH = ROOT / "tb/scan_shift_tb.sv"
SECONDS = 900

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", re.M)

# Input and output pin of each kind of stage along a chain
STAGES = {"SDF": ("SI", "QN"), "DLL": ("D", "Q"), "DHL": ("D", "Q"), "BUF": ("A", "Y"), "HB": ("A", "Y"),
          "INV": ("A", "Y")}


def fail(text):
    print(f"FAIL  {NAME}: {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def read_netlist(path):
    """Instances as name: (master, {pin: net}), and the loads of every net."""
    text = re.sub(r"\(\*.*?\*\)", "", path.read_text(), flags=re.S)
    instances = {}
    loads = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body) if net}
        instances[name.strip()] = (master, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name.strip(), pin))
    for target, source in ASSIGN.findall(text):
        loads.setdefault(source.strip(), []).append(("=" + target.strip(), "A"))
    if not instances:
        fail(f"no instances found in {path}")
    return instances, loads


def stage_of(master):
    kind = next((prefix for prefix in STAGES if master.startswith(prefix)), None)
    return (kind, *STAGES[kind]) if kind else (None, None, None)


def reach(net, number, instances, loads, polarity):
    """Scan stages and the scan_out port that a net reaches through buffers
    and inverters, as (output net, kind, master, inverted) tuples."""
    found = []
    queue = [(net, False, 0)]
    while queue:
        net, inverted, depth = queue.pop(0)
        if net == f"scan_out[{number}]":
            found.append((net, "port", None, inverted))
            continue
        for name, pin in loads.get(net, []):
            if name.startswith("="):
                queue.append((name[1:], inverted, depth))
                continue
            master, pins = instances[name]
            kind, data_in, data_out = stage_of(master)
            if kind is None or pin != data_in or pins.get(data_out) is None:
                continue
            if kind in ("SDF", "DLL", "DHL"):
                found.append((pins[data_out], kind, master, inverted))
            elif depth < 12:
                queue.append((pins[data_out], inverted ^ polarity(master), depth + 1))
    return found


def trace(number, instances, loads, polarity):
    """Flops, latches and inversion from scan_in[k] to scan_out[k]."""
    net = f"scan_in[{number}]"
    flops, latches, inverted = 0, 0, False
    for _ in range(20000):
        found = reach(net, number, instances, loads, polarity)
        if len(found) != 1:
            fail(f"chain {number} {'forks' if found else 'ends'} at net {net}"
                 f"{' before scan_out[' + str(number) + ']' if not found else ''}")
        net, kind, master, path = found[0]
        inverted ^= path
        if kind == "port":
            return flops, latches, inverted
        flops += kind == "SDF"
        latches += kind != "SDF"
        inverted ^= polarity(master)
    fail(f"chain {number} does not end")


# ----------------------------------------------------------------------------
# Inversion by stage, from the Liberty functions
# ----------------------------------------------------------------------------

class Liberty:
    def __init__(self):
        self.texts = {}
        self.cache = {}

    def cell(self, master):
        flavour = FLAVOURS.get(master.rsplit("_", 1)[-1])
        group = "SEQ" if stage_of(master)[0] in ("SDF", "DLL", "DHL") else "INVBUF"
        if flavour is None:
            fail(f"{master} has no threshold voltage flavour")
        folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
        files = sorted(folder.glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
        if len(files) != 1:
            fail(f"expected one {group} {flavour} TT library in {folder}, found {len(files)}")
        if files[0] not in self.texts:
            opener = gzip.open if files[0].suffix == ".gz" else open
            with opener(files[0], "rt") as handle:
                self.texts[files[0]] = handle.read()
        text = self.texts[files[0]]
        start = text.find(f"cell ({master})")
        if start < 0:
            fail(f"{master} is not in {files[0]}")
        end = text.find("\n  cell (", start + 1)
        return text[start:end if end > 0 else len(text)]

    def inverts(self, master):
        """Whether the stage's output is the complement of its chain input with scan_en high."""
        if master in self.cache:
            return self.cache[master]
        kind, data_in, data_out = stage_of(master)
        body = self.cell(master)
        function = re.search(rf"pin \({data_out}\)\s*\{{[^{{}}]*?function\s*:\s*\"([^\"]+)\"", body)
        if function is None:
            fail(f"no function of {master}/{data_out} in the Liberty")
        state = re.search(r"(ff|latch) \((\w+),\s*(\w+)\)\s*\{[^{}]*?(next_state|data_in)\s*:\s*\"([^\"]+)\"", body)

        values = set()
        for level in (0, 1):
            outputs = set()
            names = sorted(set(re.findall(r"[A-Za-z_]\w*", state.group(5) if state else function.group(1)))
                           - {data_in, "SE"})
            for others in product((0, 1), repeat=len(names)):
                bindings = dict(zip(names, others), **{data_in: level, "SE": 1})
                if state:
                    stored = evaluate(state.group(5), bindings, master)
                    bindings.update({state.group(2): stored, state.group(3): 1 - stored})
                outputs.add(evaluate(function.group(1), bindings, master))
            if len(outputs) != 1:
                fail(f"{master}/{data_out} does not follow {data_in} alone in shift")
            values.add((level, outputs.pop()))
        if values not in ({(0, 0), (1, 1)}, {(0, 1), (1, 0)}):
            fail(f"{master}/{data_out} is constant in shift")
        self.cache[master] = (0, 1) in values
        return self.cache[master]


def evaluate(expression, bindings, master):
    """A Liberty Boolean function: ! and ' negate, * and & and, + and | or, ^ exclusive or."""
    text = re.sub(r"([A-Za-z_]\w*)\s*'", r"!\1", expression)
    if re.search(r"[^\w\s!*&+|^()]", text):
        fail(f"unparsed function '{expression}' of {master}")
    text = text.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    text = text.replace("+", " or ").replace("|", " or ").replace("^", " != ")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: m.group(1) if m.group(1) in ("not", "and", "or")
                  else str(bindings.get(m.group(1), "None")), text)
    try:
        return int(bool(eval(text, {"__builtins__": {}})))
    except Exception:
        fail(f"unparsed function '{expression}' of {master}")


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain, in Icarus")
    parser.add_argument("--netlist", type=Path, required=True, help="final Verilog netlist")
    parser.add_argument("--out", type=Path, required=True, help="folder for the build and logs")
    parser.add_argument("--seconds", type=int, default=SECONDS, help="limit on the simulation")
    arguments = parser.parse_args()
    if not arguments.netlist.is_file():
        fail(f"{arguments.netlist} does not exist")
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    # Chains
    started = time.monotonic()
    instances, loads = read_netlist(arguments.netlist)
    liberty = Liberty()
    chains = [trace(number, instances, loads, liberty.inverts) for number in range(CHAINS)]
    for number, (flops, latches, inverted) in enumerate(chains):
        print(f"  chain {number:2d}: {flops} flops, {latches} lock-up latch{'es' if latches != 1 else ''}, "
              f"{'inverting' if inverted else 'not inverting'}")

    # Build and run
    models = asap7_models(out, NAME)
    program = out / "scan_shift.vvp"
    run(NAME, ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(program), str(BENCH), str(MACRO_MODEL),
               str(models), str(arguments.netlist.resolve())], out / "build.log", 600)
    plusargs = [f"+length{number}={flops}" for number, (flops, _, _) in enumerate(chains)]
    plusargs += [f"+invert{number}={int(inverted)}" for number, (_, _, inverted) in enumerate(chains)]
    output = run(NAME, ["vvp", "-n", str(program), *plusargs], out / "run.log", arguments.seconds)
    seconds = time.monotonic() - started

    # Verdict
    lines = [line for line in output.splitlines() if line.startswith("SCAN")]
    for line in lines:
        print(line)
    results = [line for line in lines if line.startswith("SCAN chain")]
    if len(results) != CHAINS:
        fail(f"the simulation reported {len(results)} of {CHAINS} chains, see {out / 'run.log'}")
    passed = "SCAN PASS" in lines and not any(line.startswith("SCAN FAIL") for line in lines)
    flops = sum(chain[0] for chain in chains)
    verdict = "PASS" if passed else "FAIL"
    print(f"{verdict}  {NAME}: {CHAINS} chains of {min(c[0] for c in chains)} to {max(c[0] for c in chains)} "
          f"flops ({flops} in all) shift {'correctly' if passed else 'wrongly'}, in {seconds:.0f} s")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
