#!/usr/bin/env python3
# ============================================================================
# check_power_ratio.py    Virus against workload standard-cell power
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
NAME = "check_power_ratio"
RATIO = 1.3
PERIOD_NS = 1.0

# Steady windows in ns. The workload counts victims from cycle 900 to 4900
# and the virus keeps its window from cycle 700 to 2700, so each window lies
# inside its run's measured stretch, clear of reset, start and drain.
RUNS = {"workload": (1000.0, 4800.0), "virus": (800.0, 2600.0)}

FLAVOURS = ["LVT", "RVT", "SLVT"]
# Library groups with the release dates that the platform's settings name
LIBRARY_SET = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}
MACRO = "fakeregfile_64x64"
MACRO_MODEL = ROOT / "models/fakeregfile_64x64.sv"
MIN_ANNOTATED = 0.95

SAIF_SIGNAL = re.compile(r"^(\s*\()(\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")
SAIF_INSTANCE = re.compile(r"^(\s*\(INSTANCE )(\S+)$")

# Verilator fails on this design when names with a leading underscore are
# traced, so the simulated copy gives them a prefix, taken off in the SAIF.
PREFIX = "bie_sim"
IDENTIFIER = re.compile(r"(\\\S+)|(?<![\w$])(_[\w$]*)")

# Dumps the run's activity from time 0 to the end of its window, then stops.
WINDOW_MODULE = """`timescale 1ns/1ps
module power_window;
  real   to_ns;
  string saif;
  initial begin
    if ($value$plusargs("power_to_ns=%f", to_ns) && $value$plusargs("power_saif=%s", saif)) begin
      $dumpfile(saif);
      $dumpvars(0, nsanje_bie_tb.dut);
      #(to_ns);
      $display("POWER activity written to %0.1f ns", to_ns);
      $finish;
    end
  end
endmodule
"""

# Integrated clock gate: latch open while CLK is low, AND on the output
CLOCK_GATE_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def fail(text):
    print(f"FAIL  {NAME}: {text}")
    sys.exit(1)


def run(command, log, seconds, **options):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=seconds, **options)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{Path(command[0]).name} ran past {seconds} s, see {log}")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"{Path(command[0]).name} exited with {result.returncode}, see {log}")
    return result.stdout


def libraries(corner):
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    found = []
    for flavour in FLAVOURS:
        for group, date in LIBRARY_SET.items():
            matches = sorted(folder.glob(f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{date}.lib*"))
            if len(matches) != 1:
                fail(f"expected one {group} {flavour} {corner} library in {folder}, found {len(matches)}")
            found += matches
    return found


# ----------------------------------------------------------------------------
# Gate-level simulation
# ----------------------------------------------------------------------------

def cell_models(netlist, out):
    """Models of the cells the netlist uses, from the typical Liberty files."""
    masters = set(re.findall(r"^\s*(\w+_ASAP7_75t_[A-Z]+)\s", netlist.read_text(), re.M))
    if not masters:
        fail(f"no ASAP7 cells found in {netlist}")
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries("TT"))
    everything = out / "liberty_cells.v"
    run(["yosys", "-q", "-p", f"{script}write_verilog -noattr {everything}"], out / "yosys.log", 600)

    # Yosys reads no statetable, so the clock gates get a model here.
    modules = {}
    for found in re.finditer(r"^module (\w+)\(.*?^endmodule", everything.read_text(), re.S | re.M):
        modules[found.group(1)] = found.group(0)
    text = []
    for master in sorted(masters):
        if master.startswith("ICG"):
            text.append(CLOCK_GATE_MODEL.format(name=master))
        elif master in modules:
            text.append(modules[master])
        else:
            fail(f"no model for {master}")
    models = out / "cells.v"
    models.write_text("\n".join(text))
    return models


def trace_config(bench, out):
    """Tracing on for the design's instance alone: Verilator fails to build
    this testbench with its own variables traced."""
    first = None
    for bench_file in bench:
        lines = bench_file.read_text().splitlines()
        first = next((index for index, line in enumerate(lines, 1)
                      if re.match(r"^\s*nsanje_bie\s+dut\s*\(", line)), None)
        if first is not None:
            break
    if first is None:
        fail("no instance 'nsanje_bie dut' found in the testbench")
    last = next((index for index, line in enumerate(lines, 1) if index > first and re.match(r"^\s*\);", line)), None)
    if last is None:
        fail(f"the instance 'dut' in {bench_file} has no end")
    pattern = f"*{bench_file.name}"
    config = out / "trace.vlt"
    config.write_text("`verilator_config\n"
                      f"tracing_off -file \"{pattern}\" -lines 1-{first - 1}\n"
                      f"tracing_off -file \"{pattern}\" -lines {last + 1}-{len(lines) + 1}\n")
    return config


def renamed(netlist, out):
    text = netlist.read_text()
    if re.search(rf"(?<![\w$]){PREFIX}_", text):
        fail(f"{netlist} already holds names that begin with {PREFIX}_")
    copy = out / "netlist.v"
    copy.write_text(IDENTIFIER.sub(lambda m: m.group(1) or PREFIX + m.group(2), text))
    return copy


def original(name):
    return name[len(PREFIX):] if name.startswith(PREFIX + "_") else name


def build(netlist, out, jobs):
    design = json.loads((ROOT / "design.json").read_text())
    bench = [ROOT / name for name in design["bench"]["files"]]
    window = out / "power_window.sv"
    window.write_text(WINDOW_MODULE)
    program = out / "obj" / "bench"
    command = ["verilator", "--binary", "--timing", "--trace-saif",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "-j", str(jobs),
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0", "-Mdir", str(out / "obj"), "-o", "bench",
               str(trace_config(bench, out)), *map(str, bench), str(window), str(MACRO_MODEL),
               str(cell_models(netlist, out)), str(renamed(netlist, out))]
    run(command, out / "build.log", 3600, cwd=ROOT)
    if not program.is_file():
        fail(f"Verilator built no program, see {out / 'build.log'}")
    return program


def simulate(program, test, out):
    """Activity of one run over its window, as a SAIF file.

    Verilator's SAIF covers the time from the dump's start to the end of the
    run, so the run is dumped to the start and to the end of the window, and
    the window is the difference."""
    log = out / f"{test}_full.log"
    text = run([str(program), f"+test={test}", f"+period_ns={PERIOD_NS}"], log, 1200, cwd=ROOT)
    if not re.search(r"^BENCH PASS$", text, re.M):
        fail(f"run test={test} does not pass on the netlist, see {log}")
    if re.search(r"^BENCH FAIL", text, re.M):
        fail(f"run test={test} fails on the netlist, see {log}")

    start, end = RUNS[test]
    dumps = []
    for time in (start, end):
        saif = out / f"{test}_to_{time:.0f}.saif"
        saif.unlink(missing_ok=True)
        log = out / f"{test}_to_{time:.0f}.log"
        text = run([str(program), f"+test={test}", f"+period_ns={PERIOD_NS}", f"+power_to_ns={time}",
                    f"+power_saif={saif}"], log, 1200, cwd=ROOT)
        if "POWER activity written" not in text or not saif.is_file():
            fail(f"run test={test} wrote no activity to {time:.0f} ns, see {log}")
        if re.search(r"^BENCH FAIL", text, re.M):
            fail(f"run test={test} fails on the netlist before {time:.0f} ns, see {log}")
        dumps.append(saif)
    return window(dumps, start, end, out / f"{test}.saif")


def window(dumps, start, end, target):
    """The difference of two dumps of one run, line by line. Only the
    testbench's tree is kept, because OpenSTA reads one top instance."""
    duration = round((end - start) * 1000)
    signals = 0
    kept = True
    with open(dumps[0]) as early, open(dumps[1]) as late, open(target, "w") as out:
        for number, (first, second) in enumerate(zip(early, late), 1):
            if second.startswith(" (INSTANCE "):
                kept = second.strip() == "(INSTANCE nsanje_bie_tb"
            elif second.rstrip("\n") == " )" and not kept:
                kept = True
                continue
            if not kept:
                continue
            if second.startswith("(DURATION"):
                out.write(f"(DURATION {duration})\n")
                continue
            found = SAIF_SIGNAL.match(second.rstrip("\n"))
            before = SAIF_SIGNAL.match(first.rstrip("\n"))
            if found is None:
                if first != second or "(T0" in second:
                    fail(f"{dumps[1]}:{number}: unparsed or unmatched line '{second.strip()[:80]}'")
                scope = SAIF_INSTANCE.match(second.rstrip("\n"))
                out.write(f"{scope.group(1)}{original(scope.group(2))}\n" if scope else second)
                continue
            if before is None or before.group(2) != found.group(2):
                fail(f"{dumps[0]}:{number}: the two dumps list different signals")
            high, z, x, b, toggles = (int(found.group(i)) - int(before.group(i)) for i in (4, 5, 6, 7, 8))
            low = duration - high - z - x
            if min(high, z, x, toggles, low) < 0:
                fail(f"{dumps[1]}:{number}: negative time or count in the window")
            out.write(f"{found.group(1)}{original(found.group(2))} (T0 {low}) (T1 {high}) (TZ {z}) (TX {x}) "
                      f"(TB {b}) (TC {toggles}))\n")
            signals += 1
    if signals == 0:
        fail(f"{dumps[1]} holds no signal of nsanje_bie_tb")
    return target


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

def power(test, saif, arguments, parasitics):
    """Power reports of one run, as the stem of their file names."""
    stem = arguments.out / f"power_{test}"
    environment = dict(os.environ,
                       BIE_LIBS=" ".join(str(path) for path in libraries("TT") + [macro_library()]),
                       BIE_ODB=str(arguments.odb), BIE_SDC=str(arguments.sdc), BIE_SPEF=str(arguments.spef or ""),
                       BIE_PARASITICS=parasitics, BIE_SAIF=str(saif), BIE_SCOPE="nsanje_bie_tb/dut",
                       BIE_OUT=str(stem))
    run(["openroad", "-no_splash", "-exit", str(ROOT / "flow/scripts/power_ratio.tcl")],
        arguments.out / f"power_{test}.log", 1800, env=environment)
    return stem


def read_power(stem):
    """Standard-cell and macro power in W, and the share of pins annotated."""
    report = Path(f"{stem}.power.rpt")
    groups = {}
    for line in report.read_text().splitlines() if report.is_file() else []:
        fields = line.split()
        if len(fields) >= 5 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            groups.setdefault(fields[0], float(fields[4]))
    missing = [group for group in ("Sequential", "Combinational", "Clock", "Macro", "Total") if group not in groups]
    if missing:
        fail(f"{report} has no {', '.join(missing)} line")
    cells = groups["Sequential"] + groups["Combinational"] + groups["Clock"]

    annotation = Path(f"{stem}.annotation.rpt")
    if not annotation.is_file():
        fail(f"{annotation} does not exist")
    counts = {}
    for line in annotation.read_text().splitlines():
        fields = line.split()
        if len(fields) != 2 or not fields[1].isdigit():
            fail(f"{annotation}: unparsed line '{line}'")
        counts[fields[0]] = int(fields[1])
    if "unannotated" not in counts or sum(counts.values()) == 0:
        fail(f"{annotation} has no count of unannotated pins")
    share = 1 - counts["unannotated"] / sum(counts.values())
    return cells, groups["Macro"], share


def macro_library():
    path = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / f"platforms/asap7/lib/NLDM/{MACRO}.lib"
    if not path.is_file():
        fail(f"{path} does not exist")
    return path


def main():
    parser = argparse.ArgumentParser(description="Virus against workload standard-cell power")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", type=Path, help="final netlist, simulated")
    source.add_argument("--reports", type=Path, help="folder of power reports from an earlier run, judged again")
    parser.add_argument("--odb", type=Path, help="database of that netlist, for power")
    parser.add_argument("--sdc", type=Path, help="functional constraints")
    parser.add_argument("--spef", type=Path, help="parasitics; without it they are estimated")
    parser.add_argument("--estimate", choices=["global_routing", "placement"], default="global_routing",
                        help="estimate used without --spef")
    parser.add_argument("--out", type=Path, required=True, help="folder for the build, activity and reports")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    for path in (arguments.netlist, arguments.odb, arguments.sdc, arguments.spef):
        if path is not None and not path.is_file():
            fail(f"{path} does not exist")
    if arguments.netlist and not (arguments.odb and arguments.sdc):
        fail("--netlist needs --odb and --sdc")
    arguments.out = arguments.out.resolve()
    arguments.out.mkdir(parents=True, exist_ok=True)
    parasitics = "spef" if arguments.spef else arguments.estimate
    if arguments.reports:
        print(f"Power reports read from {arguments.reports}")
    else:
        arguments.netlist, arguments.odb, arguments.sdc = (path.resolve() for path in
                                                          (arguments.netlist, arguments.odb, arguments.sdc))
        if arguments.spef:
            arguments.spef = arguments.spef.resolve()
            print(f"Parasitics read from {arguments.spef}")
        else:
            print(f"Parasitics estimated by estimate_parasitics -{arguments.estimate}, as no SPEF is given")
        print(f"Activity of {arguments.netlist.name} in Verilator, power at TT with {MACRO} left out")
        program = build(arguments.netlist, arguments.out, arguments.jobs)

    results = {}
    for test in RUNS:
        if arguments.reports:
            stem = arguments.reports / f"power_{test}"
        else:
            stem = power(test, simulate(program, test, arguments.out), arguments, parasitics)
        cells, macros, share = read_power(stem)
        if share < MIN_ANNOTATED:
            fail(f"the activity of test={test} reaches {100 * share:.1f}% of the pins, under {100 * MIN_ANNOTATED:.0f}%")
        start, end = RUNS[test]
        print(f"  test={test:8s} {start:.0f} to {end:.0f} ns: standard cells {1000 * cells:.3f} mW, "
              f"{100 * share:.1f}% of pins annotated (macros {1000 * macros:.3f} mW, left out)")
        results[test] = cells

    ratio = results["virus"] / results["workload"]
    verdict = "PASS" if ratio >= RATIO else "FAIL"
    print(f"{verdict}  {NAME}: virus {1000 * results['virus']:.3f} mW over workload "
          f"{1000 * results['workload']:.3f} mW of standard-cell power, ratio {ratio:.2f} (at least {RATIO})")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
