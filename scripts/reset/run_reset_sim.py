#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run_reset_sim.py : runs the four-state reset simulation in Icarus
# ---------------------------------------------------------------------------

import argparse
import re
import subprocess
from concurrent.futures import ThreadPoolExecutor

from reset_common import OUTPUT, ROOT, WORK, design_sources, fail, require_tools, run_step

COMPILE_SECONDS = 600
CASE_SECONDS = 600
JOBS = 4

# Reset timing in ps
CH_PERIOD_PS = 1111
CH_FIRST_EDGE_PS = 556
PCLK_PERIOD_PS = 10000
PCLK_FIRST_EDGE_PS = 5000
RST_MINIMUM_PS = 4 * CH_PERIOD_PS
APB_MINIMUM_PS = 4 * PCLK_PERIOD_PS
EDGE_MARGIN_PS = 50

# The APB reset ends from 10 ns before rst_n falls, long before the hold, to
# 160 ns after it, some 120 ns after the channel reset sequence has ended. The
# step is not a divisor of either period, so the cases also cover the phase of
# presetn against pclk.
SWEEP_FIRST_PS = -10000
SWEEP_LAST_PS = 160000
SWEEP_STEP_PS = 2300
EARLIEST_FALL_PS = 9700

parser = argparse.ArgumentParser()
parser.add_argument("--short-reset", action="store_true",
                    help="rst_n pulse shorter than one clk_ch cycle, which must fail")
arguments = parser.parse_args()

require_tools("iverilog", "vvp")
OUTPUT.mkdir(parents=True, exist_ok=True)
WORK.mkdir(parents=True, exist_ok=True)


def near_edge(time_ps, first_ps, period_ps):
    offset = (time_ps - first_ps) % period_ps
    return min(offset, period_ps - offset) < EDGE_MARGIN_PS


def timed_case(name, rst_fall, rst_low, apb_fall, apb_low):
    # A reset edge on its own clock's rising edge would leave the order to the
    # simulator, so such a case is moved by 100 ps.
    while (any(near_edge(time, CH_FIRST_EDGE_PS, CH_PERIOD_PS) for time in (rst_fall, rst_fall + rst_low))
           or any(near_edge(time, PCLK_FIRST_EDGE_PS, PCLK_PERIOD_PS) for time in (apb_fall, apb_fall + apb_low))):
        rst_fall += 100
        apb_fall += 100
    return (name, [f"+rst_fall_ps={rst_fall}", f"+rst_low_ps={rst_low}",
                   f"+apb_fall_ps={apb_fall}", f"+apb_low_ps={apb_low}"])


# Cases
if arguments.short_reset:
    cases = [("short_reset", ["+short_reset", "+control=df"])]
else:
    cases = [("together", ["+control=df"])]
    cases.append(timed_case("issue", 9700, 26700, 10200, 40400))
    for end_ps in range(SWEEP_FIRST_PS, SWEEP_LAST_PS + 1, SWEEP_STEP_PS):
        rst_fall = EARLIEST_FALL_PS
        apb_fall = rst_fall + end_ps - APB_MINIMUM_PS
        if apb_fall < EARLIEST_FALL_PS:
            rst_fall += EARLIEST_FALL_PS - apb_fall
            apb_fall = EARLIEST_FALL_PS
        cases.append(timed_case(f"apb_end_{end_ps:+d}", rst_fall, RST_MINIMUM_PS, apb_fall, APB_MINIMUM_PS))

# Build
bench = str(ROOT / "scripts" / "reset" / "reset_sim_tb.sv")
image = str(WORK / "reset_sim.vvp")
run_step("iverilog", ["iverilog", "-g2012", "-o", image, "-s", "reset_sim_tb", bench] + design_sources(),
         OUTPUT / "reset_sim_build.log", COMPILE_SECONDS)


# Simulation
def run_case(case):
    name, plusargs = case
    log_path = OUTPUT / f"reset_sim_{name}.log"
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(["vvp", "-n", image] + plusargs, cwd=ROOT, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=CASE_SECONDS)
            status = f"exit {result.returncode}" if result.returncode else ""
        except subprocess.TimeoutExpired:
            status = f"timed out after {CASE_SECONDS} s"
    return name, status, log_path.read_text(errors="replace").splitlines()


with ThreadPoolExecutor(max_workers=JOBS) as pool:
    results = list(pool.map(run_case, cases))

# Verdict
failed = []
total_samples = 0
for name, status, lines in results:
    checked = [re.fullmatch(r"CHECKED (\d+) samples, (\d+) unknown, (\d+) mismatches", line) for line in lines]
    checked = [match for match in checked if match]
    verdicts = [line for line in lines if re.fullmatch(r"RESET (PASS|FAIL)", line)]
    timing = [line for line in lines if line.startswith("rst_n low from")]
    if status or len(checked) != 1 or len(verdicts) != 1:
        failed.append(name)
        print(f"{name}: no verdict or sample count ({status or 'no error'}), see {OUTPUT / f'reset_sim_{name}.log'}")
        continue
    samples, unknowns, mismatches = (int(value) for value in checked[0].groups())
    total_samples += samples
    passed = verdicts[0] == "RESET PASS" and samples > 0 and unknowns == 0 and mismatches == 0
    print(f"{name:16s} {verdicts[0]:10s} {samples:6d} samples {unknowns:6d} unknown {mismatches:3d} mismatches"
          f"  {timing[0] if timing else ''}")
    if not passed:
        failed.append(name)
        for line in lines:
            if line.startswith(("X at", "UNKNOWN", "MISMATCH", "reset sequence", "short_reset", "watchdog")):
                print(f"  {line}")

print(f"CASES {len(results)}, {len(results) - len(failed)} passed, {total_samples} samples")
if failed:
    print(f"RESET FAIL: {' '.join(failed)}")
    raise SystemExit(1)
print("RESET PASS")
