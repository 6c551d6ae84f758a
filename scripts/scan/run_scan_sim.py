#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run_scan_sim.py : scan shift simulation of a level's netlist
# ---------------------------------------------------------------------------

import argparse
import os
import random
import shutil
import subprocess
import sys
import time
from pathlib import Path

from scan_netlist import (NetlistError, Design, cell_pins, domain_counts, read_netlist, rename_clashing_instances,
                          skip_one_flop)

ROOT = Path(__file__).resolve().parents[2]
SCRIPTS = ROOT / "scripts" / "scan"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
THREADS = 2

# ============================================================================
#  Levels
# ============================================================================
# Chains are numbered as the scan ports: the engine's by its clock branches,
# the top's own from bit 32 in the order of the clock table.
ENGINE_STAGES = ["6_final", "route", "grt", "cts", "place"]
ENGINE_CHAINS = ["free_ch", "gated_ch", "d2", "d4"]
ENGINE_ROOTS = {
    ("clk_ch", False): "free_ch",
    ("clk_ch", True): "gated_ch",
    ("d2", False): "d2",
    ("d2", True): "d2",
    ("d4", False): "d4",
    ("d4", True): "d4",
}
ENGINE_INSTANCES = ["u_idle", "u_disabled"]

TOP_STAGES = ["6_final", "6_route", "6_grt", "5_cts", "4_place"]
TOP_CHAINS = ["clk_ch", "clk_d2", "clk_d4", "clk_wr", "pclk"]
TOP_FIRST_CHAIN = 32
TOP_ROOTS = {
    ("clk_ch", False): "clk_ch",
    ("d2", False): "clk_d2",
    ("d4", False): "clk_d4",
    ("clk_wr", False): "clk_wr",
    ("pclk", False): "pclk",
}
TOP_ENGINES = 8
TOP_DISABLED_ENGINE = 5

# Cycles of pattern past the expected length. A chain up to 192 flops longer
# than expected is still measured, and every compare covers at least 64 bits.
PATTERN_CYCLES = 256
MINIMUM_COMPARE = 64
SEED = 1

COMPILE_SECONDS = 1800
SIMULATION_SECONDS = 1800


# Every printed line is kept in the run's folder as scan_sim.log. The capture
# simulation imports these helpers and sets its own log name and verdict.
printed = []
log_folder = []
log_name = ["scan_sim.log"]
verdict = ["SCAN"]


def say(line=""):
    print(line, flush=True)
    printed.append(line)
    if log_folder:
        (log_folder[0] / log_name[0]).write_text("\n".join(printed) + "\n")


def fail(message):
    say(f"{verdict[0]} FAIL: {message}")
    sys.exit(1)


def run_step(name, command, log_path, timeout_seconds, environment=None):
    start = time.monotonic()
    with open(log_path, "w") as log:
        log.write(" ".join(str(part) for part in command) + "\n")
        log.flush()
        try:
            result = subprocess.run([str(part) for part in command], cwd=ROOT, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=timeout_seconds,
                                    env=dict(os.environ, **(environment or {})))
        except subprocess.TimeoutExpired:
            fail(f"{name} timed out after {timeout_seconds} s, see {log_path}")
        except OSError as error:
            fail(f"{name} did not start: {error}")
    elapsed = time.monotonic() - start
    say(f"{name:<24} {elapsed:7.1f} s  {log_path.relative_to(ROOT)}")
    lines = log_path.read_text(errors="replace").splitlines()
    if result.returncode != 0:
        for line in [line for line in lines if "error" in line.lower()][:20] or lines[-20:]:
            say(f"  {line}")
        fail(f"{name} ended with exit {result.returncode}, see {log_path}")
    return lines, elapsed


def latest_database(level):
    build = ROOT / "build" / level
    for stage in ENGINE_STAGES if level == "det_engine" else TOP_STAGES:
        if (build / f"{stage}.odb").is_file():
            return build / f"{stage}.odb"
    return None


# ============================================================================
#  Cell models
# ============================================================================
# Yosys turns the kit's Liberty functions into Verilog. It leaves out the
# integrated clock gates, whose latch is written here for each gate in use.
CLOCK_GATE_MODEL = """
module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;
  reg    enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def write_cell_models(output, masters):
    libraries = []
    for flavor in ("R", "L", "SL"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = sorted(LIBERTY.glob(f"asap7sc7p5t_{group}_{flavor}VT_TT_nldm_*.lib*"))
            if not found:
                fail(f"no TT Liberty for {group} {flavor}VT under {LIBERTY}")
            libraries.append(found[-1])
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries)
    functions = output / "cells_liberty.v"
    run_step("cell models", ["yosys", "-q", "-p", f"{script} write_verilog -noattr {functions}"],
             output / "cells.log", 300)
    models = functions.read_text()
    gates = sorted(master for master in masters if master.startswith("ICG"))
    models += "".join(CLOCK_GATE_MODEL.format(name=master) for master in gates)
    cells = output / "cells.v"
    cells.write_text(models)
    return cells


# ============================================================================
#  Netlists
# ============================================================================
def write_netlist(database, netlist, output, name):
    run_step(f"netlist {name}", ["openroad", "-exit", "-no_init", "-threads", str(THREADS),
                                 SCRIPTS / "write_netlist.tcl"],
             output / f"netlist_{name}.log", 600,
             {"SCAN_DB": str(database), "SCAN_NETLIST": str(netlist)})


def masters_of(modules):
    return {instance.master for module in modules.values() for instance in module.instances}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["det_engine", "ceanothus_det"], default="det_engine")
    parser.add_argument("--db", default="", help="database to simulate, default the level's latest stage")
    parser.add_argument("--engine-db", default="", help="engine database for the top, default its latest stage")
    parser.add_argument("--broken", action="store_true",
                        help="skip one flop of one chain in a copy of the netlist, which must fail")
    arguments = parser.parse_args()

    for tool in ("openroad", "yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")

    level = arguments.level
    database = Path(arguments.db) if arguments.db else latest_database(level)
    if database is None or not database.is_file():
        fail(f"no database of {level} under build/{level} (give SCAN_DB)")
    database = database.resolve()
    output = ROOT / "build" / "scan" / f"{level}_{database.stem}{'_broken' if arguments.broken else ''}"
    shutil.rmtree(output, ignore_errors=True)
    output.mkdir(parents=True)
    log_folder.append(output)
    say(f"{'level':<24} {level}")
    say(f"{'database':<24} {database}")

    # Netlists
    netlist = output / f"{level}.v"
    write_netlist(database, netlist, output, level)
    modules, source = read_netlist(netlist)
    if level not in modules:
        fail(f"{netlist} holds no module {level}")
    edits = [(netlist, dict(modules), source)]
    sources = [netlist]
    engine_module = None
    if level == "ceanothus_det":
        engine_database = Path(arguments.engine_db) if arguments.engine_db else latest_database("det_engine")
        if engine_database is None or not engine_database.is_file():
            fail("no engine database for the top's engines (give SCAN_ENGINE_DB)")
        engine_database = engine_database.resolve()
        say(f"{'engine database':<24} {engine_database}")
        engine_netlist = output / "det_engine.v"
        write_netlist(engine_database, engine_netlist, output, "det_engine")
        engine_modules, engine_source = read_netlist(engine_netlist)
        if "det_engine" not in engine_modules:
            fail(f"{engine_netlist} holds no module det_engine")
        edits.append((engine_netlist, dict(engine_modules), engine_source))
        engine_module = engine_modules["det_engine"]
        modules.update(engine_modules)
        sources.append(engine_netlist)
        sources.append(ROOT / "rtl" / "models" / "fakeregfile_128x64.sv")

    cells = write_cell_models(output, masters_of(modules))
    directions = cell_pins(cells)
    if engine_module is not None:
        directions["det_engine"] = dict(engine_module.ports)
        directions.update(cell_pins(ROOT / "rtl" / "models" / "fakeregfile_128x64.sv"))

    # Expected chains
    # Each chain must hold every scan flop of its clock domain, counted from
    # the clock network without looking at the chain wiring.
    try:
        design = Design(modules[level], directions)
        if level == "det_engine":
            counts = domain_counts(design, ENGINE_ROOTS)
            plain = design.plain_storage()
            chains = []
            for instance in ENGINE_INSTANCES:
                chains += [(f"{instance} {domain}", counts.get(domain, 0)) for domain in ENGINE_CHAINS]
            broken_domain, broken_design, broken_roots = "gated_ch", design, ENGINE_ROOTS
        else:
            engine_design = Design(engine_module, directions)
            engine_counts = domain_counts(engine_design, ENGINE_ROOTS)
            counts = domain_counts(design, TOP_ROOTS)
            plain = design.plain_storage() + engine_design.plain_storage()
            chains = []
            for engine in range(TOP_ENGINES):
                chains += [(f"u_engine_{engine} {domain}", engine_counts.get(domain, 0)) for domain in ENGINE_CHAINS]
            chains += [(f"top {domain}", counts.get(domain, 0)) for domain in TOP_CHAINS]
            broken_domain, broken_design, broken_roots = "clk_ch", design, TOP_ROOTS
            if len(chains) != TOP_FIRST_CHAIN + len(TOP_CHAINS):
                fail("chain table does not match the top's scan ports")
    except NetlistError as error:
        fail(str(error))
    say(f"{'scan flops':<24} {sum(counts.values())} at {level}" +
          (f", {sum(engine_counts.values())} in each engine" if level == "ceanothus_det" else ""))
    if plain:
        names = ", ".join(instance.name for instance in plain[:5])
        fail(f"{len(plain)} flops or latches are not scan flops and shift on no chain: {names}")

    # Broken copy
    if arguments.broken:
        try:
            source, change = skip_one_flop(broken_design, source, broken_domain, broken_roots)
        except NetlistError as error:
            fail(str(error))
        edits[0] = (netlist, edits[0][1], source)
        say(f"{'broken':<24} {broken_domain} chain: {change}")

    # Verilog names
    for path, netlist_modules, text in edits:
        try:
            text, renamed = rename_clashing_instances(netlist_modules, text)
        except NetlistError as error:
            fail(str(error))
        if renamed:
            say(f"{'renamed':<24} {len(renamed)} instances named as a net in {path.name}, such as {renamed[0][0]}")
        path.write_text(text)

    # Stimulus
    width = len(chains)
    cycles = max(length for _name, length in chains) + PATTERN_CYCLES
    generator = random.Random(SEED)
    stimulus = [[generator.getrandbits(1) for _ in range(width)] for _ in range(cycles)]
    stimulus_file = output / "stimulus.txt"
    stimulus_file.write_text("".join("".join(str(row[index]) for index in reversed(range(width))) + "\n"
                                     for row in stimulus))

    # Simulation
    # The C++ is compiled without optimization. On the placed engine that cut
    # the build from 167 s to 28 s, and the shift still ran in under a second.
    bench = "engine_shift_tb" if level == "det_engine" else "top_shift_tb"
    binary = output / "obj" / bench
    _lines, compile_time = run_step(
        "verilator", ["verilator", "--binary", "--timing", "-j", str(THREADS), "--timescale", "1ps/1ps",
                      "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
                      "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                      "--top-module", bench, "-Mdir", output / "obj", "-o", bench,
                      SCRIPTS / f"{bench}.sv", cells] + sources,
        output / "verilator.log", COMPILE_SECONDS)
    response_file = output / "response.txt"
    plusargs = [f"+stimulus={stimulus_file}", f"+response={response_file}", f"+cycles={cycles}"]
    if level == "ceanothus_det":
        plusargs.append(f"+disabled={TOP_DISABLED_ENGINE}")
    lines, simulation_time = run_step("simulation", [binary] + plusargs, output / "simulation.log",
                                      SIMULATION_SECONDS)
    for line in lines:
        if line.startswith(("PRECONDITION", "SCAN FAIL")):
            say(line)
    if any(line.startswith("SCAN FAIL") for line in lines):
        fail(f"the bench stopped, see {output / 'simulation.log'}")
    if f"SHIFTED {cycles} cycles" not in lines:
        fail(f"the bench did not shift {cycles} cycles, see {output / 'simulation.log'}")

    # Verdict
    responses = response_file.read_text().split()
    if len(responses) != cycles or any(len(row) != width or set(row) - {"0", "1"} for row in responses):
        fail(f"{response_file} does not hold {cycles} rows of {width} known bits")
    say()
    say(f"{'chain':>5}  {'name':<22} {'expected':>8} {'measured':>8}  result")
    failures = 0
    for index, (name, expected) in enumerate(chains):
        column = width - 1 - index
        driven = "".join(str(row[index]) for row in stimulus)
        inverted = driven.translate(str.maketrans("01", "10"))
        seen = "".join(row[column] for row in responses)
        measured = None
        for delay in range(cycles - MINIMUM_COMPARE + 1):
            pattern = inverted if delay % 2 else driven
            if seen[delay:] == pattern[:cycles - delay]:
                measured = delay
                break
        if expected == 0:
            result = "FAIL, no scan flop in this domain"
        elif measured == expected:
            result = f"PASS, {cycles - expected} bits"
        elif measured is None:
            result = "FAIL, pattern not seen at any length"
        else:
            result = "FAIL, length differs"
        failures += not result.startswith("PASS")
        say(f"{index:>5}  {name:<22} {expected:>8} {measured if measured is not None else '-':>8}  {result}")
    say()
    say(f"cycles {cycles}, compile {compile_time:.0f} s, simulation {simulation_time:.0f} s")
    if failures:
        fail(f"{failures} of {width} chains")
    say("SCAN PASS")


if __name__ == "__main__":
    main()
