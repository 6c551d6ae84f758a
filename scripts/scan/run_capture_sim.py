#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run_capture_sim.py : four-state scan capture simulation of a netlist
# ---------------------------------------------------------------------------

import argparse
import random
import re
import shutil
import subprocess
import time
from collections import Counter
from dataclasses import dataclass, field
from pathlib import Path

import run_scan_sim as scan_run
from cell_primitives import MODULE, check_bench, primitive_models, read_cells
from run_scan_sim import (ENGINE_CHAINS, ENGINE_ROOTS, ROOT, SCRIPTS, TOP_CHAINS, TOP_FIRST_CHAIN, TOP_ROOTS, fail,
                          latest_database, masters_of, run_step, say, write_cell_models, write_netlist)
from scan_netlist import (Design, NetlistError, cell_pins, read_netlist, rename_clashing_instances, skip_one_flop,
                          written)

# ============================================================================
#  Levels
# ============================================================================
BENCHES = {"det_engine": ("engine_capture_tb", "u_engine", 4, 120),
           "ceanothus_det": ("top_capture_tb", "u_top", 37, 627)}

# Capture clock of each pattern, one list per simulation process. The engine
# has clk_ch only.
CAPTURES = {
    "det_engine": [["clk_ch", "clk_ch"], ["clk_ch", "clk_ch"], ["clk_ch", "clk_ch"], ["clk_ch", "clk_ch"]],
    "ceanothus_det": [["clk_ch", "clk_wr"], ["clk_ch", "pclk"], ["clk_ch", "clk_ch"], ["clk_ch", "clk_ch"]],
}
PULSES = {"clk_ch": "100", "clk_wr": "010", "pclk": "001"}
TOP_CAPTURE_CLOCKS = {"clk_wr": "clk_wr", "pclk": "pclk"}

# Loaded bits repeat the last with probability 1 - 1/length, so a length of 2
# is fully random. The engine chains of the top are loaded in longer runs by
# default, because their shift activity sets the top's simulation time.
RANDOM_RUN_LENGTH = 2
TOP_ENGINE_RUN_LENGTH = 16

BROKEN_DEFAULT = {"det_engine": "unknown", "ceanothus_det": "expectation"}
BROKEN_DOMAIN = {"det_engine": "gated_ch", "ceanothus_det": "clk_d2"}

BUFFER_REGISTER = re.compile(r"^u_input_buffer_(\d+)\.(state_q|sample_valid|bank_q|carry_q|sample_data)"
                             r"(?:\[(\d+)\])?\$")
BUFFER_MACRO = re.compile(r"^u_input_buffer_(\d+)\.u_bank_(\d)\.u_macro$")
BUFFERS = 8

SEED = 1
PROCESSES = 4
COMPILE_SECONDS = 1800
SIMULATION_SECONDS = 3600


@dataclass
class Chain:
    name: str
    clock: str
    flops: list
    load_polarity: list = field(default_factory=list)
    polarity: int = 0


# ============================================================================
#  Chains
# ============================================================================
def flop_reference(dut, path):
    return ".".join([dut] + [written(part) for part in path]) + ".QN"


def make_chain(name, clock, steps):
    # Steps run from scan_out back to scan_in. Every flop inverts, as its
    # only output is QN, and so does every inverter.
    chain = Chain(name, clock, [])
    parity = 0
    for step in reversed(steps):
        parity ^= 1
        if step != "inverter":
            chain.flops.append(step)
            chain.load_polarity.append(parity)
    chain.polarity = parity
    return chain


def paths(steps, instance=None):
    # Flops as name paths below the bench's design, inverters as they are
    prefix = () if instance is None else (instance.name,)
    return [step if step == "inverter" else prefix + (step.name,) for step in steps]


def describe(end):
    return end[1] if end[0] == "port" else f"{end[2]}[{end[3]}] of {end[1].name}"


def trace_chains(level, design, engine_design):
    chains = []
    if level == "det_engine":
        for index, domain in enumerate(ENGINE_CHAINS):
            steps, end = design.trace_chain(design.find(f"scan_out[{index}]"))
            if end != ("port", f"scan_in[{index}]"):
                raise NetlistError(f"scan_out[{index}] traces back to {describe(end)}")
            chains.append(make_chain(domain, "clk_ch", paths(steps)))
        return chains

    # Engine chains run from a top scan input through an engine to a top scan
    # output, and every engine holds the same four.
    engine_steps = {}
    for index in range(TOP_FIRST_CHAIN + len(TOP_CHAINS)):
        steps, end = design.trace_chain(design.find(f"scan_out[{index}]"))
        path = paths(steps)
        if index < TOP_FIRST_CHAIN:
            bit = index % len(ENGINE_CHAINS)
            if end[0] != "pin" or (end[1].name, end[2], end[3]) != (f"u_engine_{index // 4}", "scan_out", bit):
                raise NetlistError(f"scan_out[{index}] traces back to {describe(end)}")
            instance = end[1]
            if bit not in engine_steps:
                engine_steps[bit], engine_end = engine_design.trace_chain(engine_design.find(f"scan_out[{bit}]"))
                if engine_end != ("port", f"scan_in[{bit}]"):
                    raise NetlistError(f"engine scan_out[{bit}] traces back to {describe(engine_end)}")
            path += paths(engine_steps[bit], instance)
            steps, end = design.trace_chain(design.pin_bit(instance, "scan_in", bit))
            path += paths(steps)
            name = f"{instance.name} {ENGINE_CHAINS[bit]}"
            clock = "clk_ch"
        else:
            name = f"top {TOP_CHAINS[index - TOP_FIRST_CHAIN]}"
            clock = TOP_CAPTURE_CLOCKS.get(TOP_CHAINS[index - TOP_FIRST_CHAIN], "clk_ch")
        if end != ("port", f"scan_in[{index}]"):
            raise NetlistError(f"scan_out[{index}] traces back to {describe(end)}")
        chains.append(make_chain(name, clock, path))
    return chains


def check_chains(chains, domains):
    # Every scan flop on exactly one chain, which must be that of its domain.
    # domains maps a path length to the flops' domains in that design, 1 for
    # the level and 2 for the engines of the top.
    seen = Counter()
    instances = set()
    for chain in chains:
        domain = chain.name.split()[-1]
        for path in chain.flops:
            seen[path] += 1
            instances.add(path[:-1])
            if domains[len(path)][path[-1]] != domain:
                raise NetlistError(f"{'.'.join(path)} of domain {domains[len(path)][path[-1]]} sits on chain "
                                   f"{chain.name}")
    twice = [path for path, count in seen.items() if count > 1]
    if twice:
        raise NetlistError(f"{len(twice)} flops sit on two chains, such as {'.'.join(twice[0])}")
    for prefix in instances:
        for name in domains[len(prefix) + 1]:
            if prefix + (name,) not in seen:
                raise NetlistError(f"{'.'.join(prefix + (name,))} is on no chain")


# ============================================================================
#  Broken copies
# ============================================================================
def tie_input_unknown(design, source, domain, roots):
    # Ties the D input of the middle flop of a domain, by name, to 1'bx
    flops = sorted((flop for flop in design.scan_flops() if roots.get(design.clock_root(flop)) == domain),
                   key=lambda flop: flop.name)
    if not flops:
        raise NetlistError(f"no scan flop in domain {domain}")
    flop = flops[len(flops) // 2]
    start, end = flop.text["D"]
    return source[:start] + "1'bx" + source[end:], f"{flop.name} D tied to 1'bx"


# ============================================================================
#  Stimulus
# ============================================================================
def load_bits(generator, length, run_length):
    bits = [generator.getrandbits(1)]
    for _ in range(length - 1):
        bits.append(bits[-1] ^ int(generator.random() < 1 / run_length))
    return bits


def write_stimulus(path, chains, captures, shift, data_bits, generator, run_lengths):
    # Test cycles of one process, as the specification's procedure: a setup
    # cycle, then for each pattern its load, enable fall, capture and enable
    # rise, and a last unload that shifts in zeros. Returns the loads, and the
    # cycle of each capture's enable rise, where its unload starts.
    width = len(chains)
    loads = [[load_bits(generator, shift, run_lengths[index]) for index in range(width)] for _ in captures]
    zeros = "0" * width
    lines = []

    def scan_word(load, pulse):
        return "".join(str(load[index][pulse]) for index in reversed(range(width)))

    def cycle(pulses, enable, action, scan):
        lines.append(f"{pulses} {enable} {action} {scan} {generator.getrandbits(data_bits):0{data_bits}b}")

    cycle("000", 1, 0, scan_word(loads[0], 0))
    unload_starts = []
    for pattern, clock in enumerate(captures):
        for pulse in range(shift):
            cycle("111", 1, 0, scan_word(loads[pattern], pulse + 1) if pulse + 1 < shift else zeros)
        cycle("000", 0, 1, zeros)
        cycle(PULSES[clock], 0, 2, zeros)
        unload_starts.append(len(lines))
        cycle("000", 1, 0, scan_word(loads[pattern + 1], 0) if pattern + 1 < len(captures) else zeros)
    for _ in range(shift):
        cycle("111", 1, 0, zeros)
    path.write_text("\n".join(lines) + "\n")
    return loads, unload_starts, len(lines)


def write_probes(path, dut, chains, pins):
    lines = ["// capture_probes.svh : written by run_capture_sim.py", "",
             "task automatic write_state(input int file, input string label);",
             "  $fdisplay(file, \"%s\", label);"]
    for chain in chains:
        references = [flop_reference(dut, flop) for flop in chain.flops]
        for start in range(0, len(references), 64):
            lines.append(f"  $fwrite(file, \"%b\", {{{', '.join(references[start:start + 64])}}});")
        lines.append("  $fwrite(file, \"\\n\");")
    for name, reference in pins:
        lines.append(f"  $fdisplay(file, \"{name} %b\", {reference});")
    lines += ["endtask", ""]
    path.write_text("\n".join(lines))


# ============================================================================
#  Simulation
# ============================================================================
def run_parallel(jobs, timeout_seconds):
    # Starts every job at once and waits for all. A job past the time limit
    # is stopped and fails the run.
    started = time.monotonic()
    running = []
    for name, command, log_path in jobs:
        log = open(log_path, "w")
        log.write(" ".join(str(part) for part in command) + "\n")
        log.flush()
        process = subprocess.Popen([str(part) for part in command], cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
        running.append([name, process, log, log_path, None])
    while any(job[4] is None for job in running):
        time.sleep(2)
        for job in running:
            if job[4] is None and job[1].poll() is not None:
                job[4] = time.monotonic() - started
                job[2].close()
        if time.monotonic() - started > timeout_seconds:
            for job in running:
                if job[4] is None:
                    job[1].kill()
                    job[1].wait()
            fail(f"simulations still running after {timeout_seconds} s were stopped")
    times = {}
    for name, process, _log, log_path, elapsed in running:
        say(f"{name:<24} {elapsed:7.1f} s  {log_path.relative_to(ROOT)}")
        if process.returncode != 0:
            fail(f"{name} ended with exit {process.returncode}, see {log_path}")
        times[name] = elapsed
    return times


def read_states(path, chains):
    # State blocks before and after each capture: a label, one line per
    # chain, then the pin lines
    blocks = []
    lines = path.read_text().splitlines()
    position = 0
    while position < len(lines):
        label = lines[position]
        position += 1
        states = lines[position:position + len(chains)]
        position += len(chains)
        pins = {}
        while position < len(lines) and lines[position] not in ("pre", "post"):
            name, value = lines[position].split()
            pins[name] = value
            position += 1
        for chain, state in zip(chains, states):
            if len(state) != len(chain.flops):
                fail(f"{path} holds {len(state)} bits of chain {chain.name}, not {len(chain.flops)}")
        blocks.append((label, states, pins))
    return blocks


# ============================================================================
#  Ternary values
# ============================================================================
def invert(value):
    return {"0": "1", "1": "0"}.get(value, "x")


def flip(value, polarity):
    return invert(value) if polarity else ("x" if value in "xz" else value)


def select(condition, when_true, when_false):
    if condition == "1":
        return when_true
    if condition == "0":
        return when_false
    return when_true if when_true == when_false and when_true in "01" else "x"


def either(first, second):
    if "1" in (first, second):
        return "1"
    return "0" if (first, second) == ("0", "0") else "x"


def both(first, second):
    if "0" in (first, second):
        return "0"
    return "1" if (first, second) == ("1", "1") else "x"


def register_prefix(path):
    name = re.sub(r"(\[\d+\])?\$.*$", "", path[-1])
    name = re.sub(r"\[\d+\]$", "", name)
    return ".".join(path[:-1] + (name,))


# ============================================================================
#  Bypass check
# ============================================================================
def reader_check(pre, post, pins, registers, totals, source, shift_lanes=False):
    # Reader rules of the input buffer, with each bank's word taken from the
    # macro pins named by source: write_data for the bypass, read_data for
    # the macro output. Counts every compared bit of sample_data and carry_q
    # by outcome.
    def value(states, buffer, register, bit=None):
        chain, position = registers[(buffer, register, bit)]
        return invert(states[chain][position])

    for buffer in range(BUFFERS):
        lane = (buffer + 1) % BUFFERS if shift_lanes else buffer
        state = value(pre, buffer, "state_q", 1) + value(pre, buffer, "state_q", 0)
        advance = either(invert(value(pre, buffer, "sample_valid")), pins[f"running_{buffer}"])
        bank = value(pre, buffer, "bank_q")
        data = [pins[f"{source}_{lane}_{index}"] for index in range(2)]
        word = [select(bank, data[1][63 - bit], data[0][63 - bit]) for bit in range(60)]
        carry = [value(pre, buffer, "carry_q", bit) for bit in range(20)]
        beats = {"01": word[:40], "10": carry + word[:20], "11": word[20:60]}
        beat = beats.get(state, ["x"] * 40)
        active = "x" if "x" in state else ("0" if state == "00" else "1")
        first = "x" if "x" in state else ("1" if state == "01" else "0")
        load_sample = both(advance, active)
        load_carry = both(advance, first)
        expected = {"sample_data": [select(load_sample, beat[bit], value(pre, buffer, "sample_data", bit))
                                    for bit in range(40)],
                    "carry_q": [select(load_carry, word[40 + bit], carry[bit]) for bit in range(20)]}
        enables = {"sample_data": load_sample, "carry_q": load_carry}
        for register, bits in expected.items():
            for bit, wanted in enumerate(bits):
                seen = value(post, buffer, register, bit)
                if enables[register] == "1":
                    totals["loaded"] += 1
                elif enables[register] == "0":
                    totals["held"] += 1
                if wanted not in "01":
                    totals["undefined"] += 1
                elif seen not in "01":
                    totals["unknown"] += 1
                    totals[f"unknown {register}"] += 1
                elif seen != wanted:
                    totals["wrong"] += 1
                    totals[f"wrong {register}"] += 1
                else:
                    totals["equal"] += 1
        totals[f"state {state}"] += 1
        totals[f"advance {advance}"] += 1


# ============================================================================
#  Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["det_engine", "ceanothus_det"], default="det_engine")
    parser.add_argument("--db", default="", help="database to simulate, default the level's latest stage")
    parser.add_argument("--engine-db", default="", help="engine database for the top, default its latest stage")
    parser.add_argument("--broken", nargs="?", const="default", choices=["default", "unknown", "chain", "expectation",
                                                                         "model"],
                        help="break a copy on purpose, which must fail: a flop's D tied to X, a chain one flop "
                             "short, the bypass check fed the next lane's data, or one cell model inverted")
    parser.add_argument("--engine-run-length", type=float, default=TOP_ENGINE_RUN_LENGTH,
                        help="mean run of equal bits loaded into the top's engine chains, 2 being fully random")
    arguments = parser.parse_args()
    scan_run.log_name[0] = "capture_sim.log"
    scan_run.verdict[0] = "CAPTURE"

    for tool in ("openroad", "yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")

    level = arguments.level
    broken = BROKEN_DEFAULT[level] if arguments.broken == "default" else arguments.broken
    if broken == "expectation" and level != "ceanothus_det":
        fail("the bypass check, and so its broken copy, exists at the top only")
    database = Path(arguments.db) if arguments.db else latest_database(level)
    if database is None or not database.is_file():
        fail(f"no database of {level} under build/{level} (give CAPTURE_DB)")
    database = database.resolve()
    suffix = "" if broken is None else "_broken" if broken == BROKEN_DEFAULT[level] else f"_broken_{broken}"
    output = ROOT / "build" / "scan" / f"{level}_{database.stem}_capture{suffix}"
    shutil.rmtree(output, ignore_errors=True)
    output.mkdir(parents=True)
    scan_run.log_folder.append(output)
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
            fail("no engine database for the top's engines (give CAPTURE_ENGINE_DB)")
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

    # Cell models
    # The Liberty functions as Yosys writes them cost about three times the
    # simulation time of gate primitives, so the logic cells are simulated as
    # primitives, which are checked against them first.
    masters = masters_of(modules)
    liberty = write_cell_models(output, masters)
    liberty_text = liberty.read_text()
    logic = read_cells(liberty_text, masters)
    usage = Counter(instance.master for module in modules.values() for instance in module.instances)
    broken_cell = max(logic, key=lambda master: usage[master]) if broken == "model" else None
    models, counts = primitive_models(logic, broken_cell)
    kept = [match.group(0) for match in MODULE.finditer(liberty_text) if match.group(1) in masters
            and match.group(1) not in logic]
    cells = output / "cells_primitive.v"
    cells.write_text(models + "\n\n" + "\n\n".join(kept) + "\n")
    say(f"{'primitive models':<24} {len(logic)} logic cells, {counts['gates']} as gate primitives, "
        f"{counts['tables']} with a table; {len(kept)} flops and clock gates as written from Liberty")
    if broken_cell:
        say(f"{'broken':<24} first output of {broken_cell} inverted")

    bench_text, renamed_text = check_bench(logic, liberty_text)
    (output / "cell_check_tb.sv").write_text(bench_text)
    (output / "cells_liberty_check.v").write_text(renamed_text)
    run_step("cell check compile", ["iverilog", "-g2012", "-o", output / "cell_check.vvp", "-s", "cell_check_tb",
                                    output / "cell_check_tb.sv", cells, output / "cells_liberty_check.v"],
             output / "cell_check_compile.log", 600)
    lines, _elapsed = run_step("cell check", ["vvp", "-n", output / "cell_check.vvp"], output / "cell_check.log", 600)
    results = [line.split() for line in lines if line.startswith("CELL ")]
    errors = [(words[1], int(words[4])) for words in results if int(words[4])]
    resolved = sum(int(words[6]) for words in results)
    checked = sum(int(words[2]) for words in results)
    if "CELLS CHECKED" not in lines or len(results) != sum(1 for inputs, _ in logic.values() if inputs):
        fail(f"the cell check did not report every logic cell, see {output / 'cell_check.log'}")
    if errors:
        fail(f"{len(errors)} of {len(results)} primitive models differ from the Liberty functions, "
             f"such as {errors[0][0]} in {errors[0][1]} cases")
    say(f"{'cell check':<24} {len(results)} cells agree in {checked} input cases with 0, 1 and X; "
        f"{resolved} outputs known where the Liberty model gives X")

    # Chains
    directions = cell_pins(liberty)
    if engine_module is not None:
        directions["det_engine"] = dict(engine_module.ports)
        directions.update(cell_pins(ROOT / "rtl" / "models" / "fakeregfile_128x64.sv"))
    roots = ENGINE_ROOTS if level == "det_engine" else TOP_ROOTS
    try:
        design = Design(modules[level], directions)
        engine_design = Design(engine_module, directions) if engine_module is not None else None
        plain = design.plain_storage() + (engine_design.plain_storage() if engine_design else [])
        if plain:
            fail(f"{len(plain)} flops or latches are not scan flops, such as {plain[0].name}")
        domains = {1: {flop.name: roots[design.clock_root(flop)] for flop in design.scan_flops()}}
        if engine_design is not None:
            domains[2] = {flop.name: ENGINE_ROOTS[engine_design.clock_root(flop)]
                          for flop in engine_design.scan_flops()}
        chains = trace_chains(level, design, engine_design)
        check_chains(chains, domains)
    except (NetlistError, KeyError) as error:
        fail(f"chain trace: {error}")
    shift = max(len(chain.flops) for chain in chains)
    say(f"{'chains':<24} {len(chains)} traced from scan_out to scan_in, {sum(len(c.flops) for c in chains)} flops, "
        f"longest {shift}")

    # Broken copy
    if broken in ("unknown", "chain"):
        try:
            if broken == "unknown":
                text, change = tie_input_unknown(design, source, BROKEN_DOMAIN[level], roots)
            else:
                text, change = skip_one_flop(design, source, BROKEN_DOMAIN[level], roots)
        except NetlistError as error:
            fail(str(error))
        edits[0] = (netlist, edits[0][1], text)
        say(f"{'broken':<24} {change}")
    elif broken == "expectation":
        say(f"{'broken':<24} bypass check expects the write data of the next input buffer")

    # Verilog names
    renamed = []
    for path, netlist_modules, text in edits:
        try:
            text, pairs = rename_clashing_instances(netlist_modules, text)
        except NetlistError as error:
            fail(str(error))
        if pairs:
            say(f"{'renamed':<24} {len(pairs)} instances named as a net in {path.name}, such as {pairs[0][0]}")
        renamed.append(dict(pairs))
        path.write_text(text)
    for chain in chains:
        chain.flops = [path[:-1] + (renamed[len(path) - 1].get(path[-1], path[-1]),) for path in chain.flops]

    # Probes
    bench, dut, width, data_bits = BENCHES[level]
    if len(chains) != width:
        fail(f"{len(chains)} chains traced, the bench has {width}")
    pins = []
    registers = {}
    if level == "ceanothus_det":
        for index, chain in enumerate(chains):
            for position, path in enumerate(chain.flops):
                match = BUFFER_REGISTER.match(path[-1]) if len(path) == 1 else None
                if match:
                    bit = int(match.group(3)) if match.group(3) is not None else None
                    registers[(int(match.group(1)), match.group(2), bit)] = (index, position)
        wanted = [(buffer, register, bit) for buffer in range(BUFFERS)
                  for register, count in (("state_q", 2), ("sample_valid", 0), ("bank_q", 0), ("carry_q", 20),
                                          ("sample_data", 40))
                  for bit in (range(count) if count else [None])]
        missing = [key for key in wanted if key not in registers]
        if missing:
            fail(f"{len(missing)} reader registers are not scan flops by their RTL names, such as {missing[0]}")
        macros = {}
        for instance in modules[level].instances:
            match = BUFFER_MACRO.match(instance.name)
            if match:
                macros[(int(match.group(1)), int(match.group(2)))] = instance.name
        if len(macros) != 2 * BUFFERS:
            fail(f"{len(macros)} register-file macros found by name, not {2 * BUFFERS}")
        for (buffer, bank), name in sorted(macros.items()):
            pins.append((f"write_data_{buffer}_{bank}", f"{dut}.{written(name)}.wdata_in"))
            pins.append((f"read_data_{buffer}_{bank}", f"{dut}.{written(name)}.rdata_out"))
        # The reader's running input is its engine's running output.
        for buffer in range(BUFFERS):
            pins.append((f"running_{buffer}", f"{dut}.u_engine_{buffer}.running"))
        # Named nets of the state registers, to confirm that Q is not QN
        for buffer in range(BUFFERS):
            for net in (f"u_input_buffer_{buffer}.state_q[0]", f"u_input_buffer_{buffer}.state_q[1]",
                        f"u_input_buffer_{buffer}.sample_valid"):
                if net in modules[level].nets and net not in modules[level].widths:
                    pins.append((f"net_{net}", f"{dut}.{written(net)}"))
    write_probes(output / "capture_probes.svh", dut, chains, pins)

    # Stimulus
    captures = CAPTURES[level]
    run_lengths = [arguments.engine_run_length if level == "ceanothus_det" and index < TOP_FIRST_CHAIN
                   else RANDOM_RUN_LENGTH for index in range(width)]
    processes = []
    for process, clocks in enumerate(captures):
        generator = random.Random(SEED * 1000 + process)
        stimulus = output / f"stimulus_{process}.txt"
        loads, unload_starts, cycles = write_stimulus(stimulus, chains, clocks, shift, data_bits, generator,
                                                      run_lengths)
        processes.append((process, clocks, stimulus, loads, unload_starts, cycles))
    say(f"{'patterns':<24} " + ", ".join(f"[{' '.join(clocks)}]" for _p, clocks, *_rest in processes)
        + f" in {len(processes)} processes, {shift} shift cycles per load")
    if level == "ceanothus_det":
        say(f"{'loads':<24} top chains fully random, engine chains in runs of mean length "
            f"{arguments.engine_run_length:g}")

    # Simulation
    compiled = output / "capture.vvp"
    _lines, compile_time = run_step("iverilog", ["iverilog", "-g2012", "-o", compiled, "-s", bench, "-I", output,
                                                 SCRIPTS / f"{bench}.sv", cells] + sources,
                                    output / "iverilog.log", COMPILE_SECONDS)
    jobs = []
    for process, _clocks, stimulus, *_rest in processes:
        jobs.append((f"simulation {process}",
                     ["vvp", "-n", compiled, f"+stimulus={stimulus}", f"+response={output / f'response_{process}.txt'}",
                      f"+state={output / f'state_{process}.txt'}"],
                     output / f"simulation_{process}.log"))
    started = time.monotonic()
    if len(jobs) > PROCESSES:
        fail(f"{len(jobs)} simulation processes, at most {PROCESSES} may run")
    times = run_parallel(jobs, SIMULATION_SECONDS)
    simulation_time = time.monotonic() - started

    # Checks
    totals = Counter()
    unknown_registers = Counter()
    unknown_examples = []
    bypass = Counter()
    bypass_rows = []
    macro_reads = Counter()
    state_checks = Counter()
    for process, clocks, stimulus, loads, unload_starts, cycles in processes:
        log_lines = (output / f"simulation_{process}.log").read_text().splitlines()
        if f"BENCH chains {width} data {data_bits}" not in log_lines or f"APPLIED {cycles} cycles" not in log_lines:
            fail(f"simulation {process} did not apply its {cycles} cycles, see simulation_{process}.log")
        responses = (output / f"response_{process}.txt").read_text().split()
        if len(responses) != cycles or any(len(row) != width for row in responses):
            fail(f"response_{process}.txt does not hold {cycles} rows of {width} bits")
        blocks = read_states(output / f"state_{process}.txt", chains)
        if [block[0] for block in blocks] != ["pre", "post"] * len(clocks):
            fail(f"state_{process}.txt does not hold a state before and after each capture")
        for pattern, clock in enumerate(clocks):
            _label, pre, pins_before = blocks[2 * pattern]
            _label, post, _pins_after = blocks[2 * pattern + 1]
            for name, net_value in pins_before.items():
                if name.startswith("net_"):
                    path = name[4:]
                    match = re.match(r"u_input_buffer_(\d+)\.(state_q|sample_valid)(?:\[(\d)\])?$", path)
                    key = (int(match.group(1)), match.group(2), int(match.group(3)) if match.group(3) else None)
                    chain_index, position = registers[key]
                    if net_value != invert(pre[chain_index][position]):
                        fail(f"net {path} reads {net_value} while its flop's QN reads {pre[chain_index][position]}")
                    state_checks["named nets"] += 1
            for index, chain in enumerate(chains):
                length = len(chain.flops)
                column = width - 1 - index
                load = loads[pattern][index]
                touched = chain.clock == clock
                for position in range(length):
                    loaded = flip(str(load[shift - 1 - position]), chain.load_polarity[position])
                    before = pre[index][position]
                    after = post[index][position]
                    totals["flops"] += 1
                    if before != loaded:
                        totals["load wrong"] += 1
                        if totals["load wrong"] <= 5:
                            say(f"  load: chain {chain.name} flop {'.'.join(chain.flops[position])} holds {before}, "
                                f"loaded {loaded} (process {process}, pattern {pattern})")
                    if not touched:
                        totals["untouched"] += 1
                        if after != before:
                            totals["untouched changed"] += 1
                    else:
                        totals["captured"] += 1
                        totals["captured changed"] += after != before
                for unload in range(shift + 1):
                    cycle = unload_starts[pattern] + unload
                    seen = responses[cycle][column].lower().replace("z", "x")
                    if unload < length:
                        position = length - 1 - unload
                        path = chain.flops[position]
                        expected = flip(post[index][position], chain.polarity ^ chain.load_polarity[position])
                        if not touched:
                            loaded = flip(str(load[shift - 1 - position]), chain.polarity)
                            totals["untouched unloaded"] += 1
                            totals["untouched unloaded equal"] += seen == loaded
                    else:
                        path = None
                        following = loads[pattern + 1][index] if pattern + 1 < len(clocks) else [0] * shift
                        expected = flip(str(following[unload - length]), chain.polarity)
                    totals["unloaded"] += 1
                    if seen == "x":
                        totals["unknown"] += 1
                        name = register_prefix(path) if path else "bits of the next load"
                        unknown_registers[name] += 1
                        unknown_examples.append(f"chain {index} ({chain.name}), unload cycle {unload} "
                                                f"(process {process}, test cycle {cycle}), "
                                                f"{'.'.join(path) if path else 'next load'}")
                    if seen != expected:
                        totals["unload differs"] += 1
            if level == "ceanothus_det" and clock == "clk_ch":
                before = Counter(bypass)
                reader_check(pre, post, pins_before, registers, bypass, "write_data", broken == "expectation")
                reader_check(pre, post, pins_before, registers, macro_reads, "read_data")
                read_unknown = sum(value.count("x") + value.count("z") for name, value in pins_before.items()
                                   if name.startswith("read_data_"))
                bypass_rows.append((process, pattern, {key: bypass[key] - before[key] for key in bypass},
                                    read_unknown))

    # Report
    say()
    say(f"{'chain':>5}  {'name':<22} {'flops':>6} {'capture':>8}")
    for index, chain in enumerate(chains):
        say(f"{index:>5}  {chain.name:<22} {len(chain.flops):>6} {chain.clock:>8}")
    say()
    patterns = sum(len(clocks) for _p, clocks, *_rest in processes)
    say(f"load     {totals['flops'] - totals['load wrong']} of {totals['flops']} flop states equal the loaded "
        f"bits over {patterns} patterns")
    say(f"unload   {totals['unloaded'] - totals['unload differs']} of {totals['unloaded']} unloaded bits equal "
        f"the captured states")
    say(f"capture  {totals['captured changed']} of {totals['captured']} flop states on pulsed chains changed")
    if totals["untouched"]:
        say(f"hold     {totals['untouched'] - totals['untouched changed']} of {totals['untouched']} flop states "
            f"on chains without a capture pulse kept, {totals['untouched unloaded equal']} of "
            f"{totals['untouched unloaded']} of their unloaded bits equal the loaded bits")
    say(f"unknown  {totals['unknown']} unknown bits at scan_out in {totals['unloaded']} unloaded bits")
    if unknown_registers:
        say()
        say(f"{'register':<48} {'unknown bits':>12}")
        for name, count in unknown_registers.most_common(40):
            say(f"{name:<48} {count:>12}")
        if len(unknown_registers) > 40:
            say(f"{len(unknown_registers) - 40} more registers, "
                f"{sum(count for _name, count in unknown_registers.most_common()[40:])} bits")
        say()
        for line in unknown_examples[:8]:
            say(f"  unknown: {line}")
        (output / "unknown_bits.txt").write_text("\n".join(unknown_examples) + "\n")
        say(f"  every unknown bit is listed in {(output / 'unknown_bits.txt').relative_to(ROOT)}")
    if bypass_rows:
        say()
        say(f"{'process':>7} {'pattern':>7} {'loaded':>7} {'held':>6} {'equal':>6} {'unknown':>8} {'wrong':>6} "
            f"{'undefined':>9} {'read X':>7}")
        for process, pattern, counts_of, read_unknown in bypass_rows:
            say(f"{process:>7} {pattern:>7} {counts_of.get('loaded', 0):>7} {counts_of.get('held', 0):>6} "
                f"{counts_of.get('equal', 0):>6} {counts_of.get('unknown', 0):>8} {counts_of.get('wrong', 0):>6} "
                f"{counts_of.get('undefined', 0):>9} {read_unknown:>7}")
        states = ", ".join(f"{key.split()[1]}: {bypass[key]}" for key in sorted(bypass) if key.startswith("state "))
        say(f"bypass   reader states {states}; sample_data unknown {bypass['unknown sample_data']} wrong "
            f"{bypass['wrong sample_data']}; carry_q unknown {bypass['unknown carry_q']} wrong "
            f"{bypass['wrong carry_q']}")
        say(f"reader   with each bank's word from its macro's read data instead, {macro_reads['equal']} bits "
            f"equal, {macro_reads['wrong']} differ, {macro_reads['unknown']} unknown, {macro_reads['undefined']} "
            f"without a defined expectation")
        if state_checks["named nets"]:
            say(f"bypass   {state_checks['named nets']} named state nets equal the inverse of their flops' QN")
    say()
    say(f"compile {compile_time:.0f} s, simulation {simulation_time:.0f} s wall "
        f"({', '.join(f'{time_taken:.0f}' for time_taken in times.values())} s per process)")

    # Verdict
    reasons = []
    if totals["load wrong"]:
        reasons.append(f"{totals['load wrong']} flop states differ from the load")
    if totals["unload differs"]:
        reasons.append(f"{totals['unload differs']} unloaded bits differ from the captured states")
    if totals["untouched changed"]:
        reasons.append(f"{totals['untouched changed']} flops changed without a capture pulse")
    if totals["unknown"]:
        reasons.append(f"{totals['unknown']} unknown bits unloaded")
    if level == "ceanothus_det":
        if not bypass_rows:
            reasons.append("no clk_ch capture for the bypass check")
        if bypass["loaded"] == 0:
            reasons.append("the bypass check saw no register load")
        bad = bypass["unknown"] + bypass["wrong"] + bypass["undefined"]
        if bad:
            reasons.append(f"bypass check {bad} of {bypass['equal'] + bad} bits ({bypass['unknown']} unknown, "
                           f"{bypass['wrong']} wrong, {bypass['undefined']} without a defined expectation)")
    if reasons:
        fail(", ".join(reasons))
    say("CAPTURE PASS")


if __name__ == "__main__":
    main()
