#!/usr/bin/env python3
# ============================================================================
# check_xprop.py    Four-state reset simulation of the final netlist
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLAVOURS = ["L", "R", "SL"]
MACRO_MODEL = ROOT / "models/fakeregfile_64x64.sv"
BENCH = ROOT / "tb/xprop_tb.sv"
SECONDS = 120


def fail(name, text):
    print(f"FAIL  {name}: {text}")
    sys.exit(1)


def asap7_models(folder, name):
    """The platform's RVT cell models, copied under every flavour's name.

    The platform ships Verilog for RVT only, and each file repeats the shared
    primitives, so they are written once here."""
    source = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    files = sorted(source.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if len(files) != 5:
        fail(name, f"expected five ASAP7 cell model files in {source}, found {len(files)}")
    primitives = {}
    modules = []
    for path in files:
        text = path.read_text()
        for found in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(found.group(1), found.group(0))
        modules += re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M)
    if len(modules) < 200:
        fail(name, f"only {len(modules)} cell models found in {source}")

    lines = ["`timescale 1ns/1ps"] + list(primitives.values())
    for flavour in FLAVOURS:
        lines += [re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", module, count=1) for module in modules]
    folder.mkdir(parents=True, exist_ok=True)
    models = folder / "asap7_cells.v"
    models.write_text("\n\n".join(lines) + "\n")
    return models


def run(name, command, log, seconds):
    """Runs a tool with a time limit; its output goes to log."""
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=seconds, cwd=ROOT)
    except FileNotFoundError:
        fail(name, f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(name, f"{Path(command[0]).name} ran past {seconds} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(name, f"{Path(command[0]).name} exited with {result.returncode}, see {log}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description="Control outputs known after reset, in Icarus")
    parser.add_argument("--netlist", type=Path, required=True, help="final Verilog netlist")
    parser.add_argument("--out", type=Path, required=True, help="folder for the build and logs")
    parser.add_argument("--seconds", type=int, default=SECONDS, help="limit on build and run together")
    arguments = parser.parse_args()
    name = "check_xprop"
    if not arguments.netlist.is_file():
        fail(name, f"{arguments.netlist} does not exist")
    out = arguments.out.resolve()

    # Build
    started = time.monotonic()
    models = asap7_models(out, name)
    program = out / "xprop.vvp"
    run(name, ["iverilog", "-g2012", "-s", "xprop_tb", "-o", str(program), str(BENCH), str(MACRO_MODEL),
               str(models), str(arguments.netlist.resolve())], out / "build.log", arguments.seconds)

    # Run
    left = max(1, int(arguments.seconds - (time.monotonic() - started)))
    output = run(name, ["vvp", "-n", str(program)], out / "run.log", left)
    seconds = time.monotonic() - started

    # Verdict
    lines = [line for line in output.splitlines() if line.startswith("XPROP")]
    for line in lines:
        print(line)
    summary = next((line for line in lines if "samples" in line), None)
    if summary is None:
        fail(name, f"the simulation printed no summary, see {out / 'run.log'}")
    figures = re.search(r"(\d+) unknown", summary)
    passed = "XPROP PASS" in lines and not any(line.startswith("XPROP FAIL") for line in lines)
    verdict = "PASS" if passed and figures and figures.group(1) == "0" else "FAIL"
    print(f"{verdict}  {name}: {figures.group(1) if figures else 'unread'} unknown samples of the control outputs "
          f"after reset, in {seconds:.0f} s")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
