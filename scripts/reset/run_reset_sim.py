#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run_reset_sim.py : runs the four-state reset simulation in Icarus
# ---------------------------------------------------------------------------

import argparse
import re

from reset_common import OUTPUT, ROOT, WORK, design_sources, fail, require_tools, run_step

COMPILE_SECONDS = 600
SIMULATION_SECONDS = 1800

parser = argparse.ArgumentParser()
parser.add_argument("--short-reset", action="store_true",
                    help="rst_n pulse shorter than one clk_ch cycle, which must fail")
arguments = parser.parse_args()

require_tools("iverilog", "vvp")
OUTPUT.mkdir(parents=True, exist_ok=True)
WORK.mkdir(parents=True, exist_ok=True)
name = "reset_sim_short" if arguments.short_reset else "reset_sim"

# Build
bench = str(ROOT / "scripts" / "reset" / "reset_sim_tb.sv")
image = str(WORK / "reset_sim.vvp")
run_step("iverilog", ["iverilog", "-g2012", "-o", image, "-s", "reset_sim_tb", bench] + design_sources(),
         OUTPUT / "reset_sim_build.log", COMPILE_SECONDS)

# Simulation
plusargs = ["+short_reset"] if arguments.short_reset else []
lines = run_step("vvp", ["vvp", "-n", image] + plusargs, OUTPUT / f"{name}.log", SIMULATION_SECONDS)

# Verdict
checked = [re.fullmatch(r"CHECKED (\d+) samples, (\d+) unknown, (\d+) mismatches", line) for line in lines]
checked = [match for match in checked if match]
verdicts = [line for line in lines if re.fullmatch(r"RESET (PASS|FAIL)(: .*)?", line)]
for line in lines:
    if line.startswith(("X at", "UNKNOWN", "MISMATCH", "reset sequence", "short_reset", "RESET FAIL:")):
        print(line)
if len(checked) != 1 or len(verdicts) != 1:
    fail(f"no verdict or sample count in {OUTPUT / (name + '.log')}")
samples, unknowns, mismatches = (int(value) for value in checked[0].groups())
print(checked[0].group(0))
print(verdicts[0])
if verdicts[0] != "RESET PASS" or samples == 0 or unknowns or mismatches:
    raise SystemExit(1)
