#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run_phase_report.py : divider phase report of all nine dividers
# ---------------------------------------------------------------------------

import argparse
import re

from reset_common import OUTPUT, ROOT, WORK, design_sources, fail, require_tools, run_step

BUILD_SECONDS = 1800
SIMULATION_SECONDS = 600
BUILD_JOBS = "4"
RUNS = 4
DIVIDERS = ["top"] + [f"u_engine_{index}" for index in range(8)]
OUTPUTS = ["phase_west", "phase_east"]

parser = argparse.ArgumentParser()
parser.add_argument("--late-hold", action="store_true",
                    help="engine 3 takes divider_hold one cycle late, which must fail")
parser.add_argument("--seed", type=int, default=1, help="seed of the random start state")
arguments = parser.parse_args()

require_tools("verilator", "make")
OUTPUT.mkdir(parents=True, exist_ok=True)
WORK.mkdir(parents=True, exist_ok=True)
name = "phase_report_late_hold" if arguments.late_hold else "phase_report"

# Build
# Registers start from random values, so the run also shows alignment from an
# arbitrary state.
bench = str(ROOT / "scripts" / "reset" / "phase_report_tb.sv")
objects = WORK / "phase_report_obj"
binary = objects / "Vphase_report_tb"
run_step("verilator", ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                       "--x-initial", "unique", "--x-assign", "unique", "--timescale", "1ps/1ps",
                       "--build-jobs", BUILD_JOBS, "--top-module", "phase_report_tb",
                       "-Mdir", str(objects), "-o", binary.name, bench] + design_sources(),
         OUTPUT / "phase_report_build.log", BUILD_SECONDS)

# Simulation
plusargs = ["+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"]
if arguments.late_hold:
    plusargs.append("+late_hold")
lines = run_step("simulation", [str(binary)] + plusargs, OUTPUT / f"{name}.log", SIMULATION_SECONDS)

# Table
if lines.count("PHASE TABLE") != 1:
    fail(f"no phase table in {OUTPUT / (name + '.log')}")
table = lines[lines.index("PHASE TABLE") + 1:]
if len(table) < 2 + len(DIVIDERS) + len(OUTPUTS) + 1:
    fail("phase table is cut short")
header = table[:2]
rows = table[2:2 + len(DIVIDERS) + len(OUTPUTS)]
verdict = table[2 + len(DIVIDERS) + len(OUTPUTS)]
if verdict not in ("PHASE PASS", "PHASE FAIL"):
    fail(f"unreadable verdict line: {verdict}")

# Independent reading of the rows
divider_cell = r"\s+(\+\d+|none)\s+(\+\d+|none)\s+(-?\d+)"
output_cell = r"\s+(\d+)\s+(\d+)"
passed = True
first = {}
for row, expected in zip(rows, DIVIDERS + OUTPUTS):
    is_divider = expected in DIVIDERS
    match = re.fullmatch(re.escape(expected) + (divider_cell if is_divider else output_cell) * RUNS + r"\s*", row)
    if not match:
        fail(f"unreadable table row: {row}")
    values = match.groups()
    for run in range(RUNS):
        if is_divider:
            cells = values[3 * run:3 * run + 3]
            if "none" in cells[:2] or cells[0] != cells[1]:
                passed = False
            if first.setdefault(run, cells) != cells:
                passed = False
        else:
            pulses, wrong = (int(value) for value in values[2 * run:2 * run + 2])
            if pulses == 0 or wrong != 0:
                passed = False

if (verdict == "PHASE PASS") != passed:
    fail(f"bench verdict {verdict} disagrees with the table")
report = OUTPUT / f"{name}.txt"
report.write_text("\n".join(header + rows + [verdict]) + "\n")
print("\n".join(header + rows + [verdict]))
if verdict != "PHASE PASS":
    raise SystemExit(1)
