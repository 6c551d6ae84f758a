#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# judge.py : measured figures against the specification's limits
# ---------------------------------------------------------------------------

import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

# ============================================================================
#  Limits
# ============================================================================
# Specification, section 6.4: engine share from the engine pin, and the
# totals from the top's clk_ch port with 20 ps left for the top's variation
INSERTION_ENGINE_PS = {"clk_ch": 295.0, "clk_d2": 414.0, "clk_d4": 414.0}
INSERTION_TOTAL_PS  = {"clk_ch": 595.0, "clk_d2": 714.0, "clk_d4": 714.0}

# Specification, section 6.4
SKEW_ENGINE_PS      = 80.0
SKEW_HIERARCHY_PS   = 100.0
RATIO_ENGINE_PS     = 60.0
RATIO_HIERARCHY_PS  = 100.0

# Specification, section 9.3
HOLD_AREA_PCT       = 10.0
SLVT_PCT            = 28.0
IR_ENGINE_PCT       = 1.0
IR_TOP_PCT          = 2.0
IR_TOTAL_PCT        = 3.0

# Specification, sections 9.1 and 9.2. The top's outline is "about" 1.6 to
# 1, and its floorplan snaps the spine to rows and the engines to a grid, so
# 0.05 either way is taken as about.
ENGINE_UTILIZATION_PCT = 58.0
UTILIZATION_TOLERANCE  = 0.5
TOP_ASPECT             = 1.6
ASPECT_TOLERANCE       = 0.05
CHANNEL_UM             = 12.0

DIVIDED = ("clk_d2", "clk_d4")
SESSIONS = [(mode, corner) for mode in ("func", "shift", "capture") for corner in ("SS", "FF")]
SCOPES = {"engine": "engine alone", "flat": "flat"}


# ============================================================================
#  Results
# ============================================================================
class Judgement:
    def __init__(self, name):
        self.name = name
        self.failed = False
        print(f"measure-{name}")

    def row(self, label, value, limit, passed, source=""):
        verdict = "PASS" if passed else "FAIL"
        self.failed |= not passed
        print(f"  {label:<44} {value:>14} {limit:>16}  {verdict}  {source}")

    def error(self, message):
        self.failed = True
        print(f"  ERROR {message}")

    def note(self, message):
        print(f"  note: {message}")

    def finish(self):
        print(f"MEASURE {'FAIL' if self.failed else 'PASS'} {self.name}")
        return 1 if self.failed else 0


class FactsError(Exception):
    pass


# Number of fields after each record's key
CENSUS_RECORDS = {
    "database": 2, "block": 1, "macro": 7, "cells": 1, "slvt_cells": 1,
    "cell_area_um2": 1, "hold_buffers": 1, "hold_area_um2": 1, "die": 4, "core": 4,
    "synth_cell_area_um2": 1, "end": 0,
}
TIMING_RECORDS = {
    "session": 3, "input": 4, "source": 2, "engines": 2, "generated": 2, "unannotated_pin": 1,
    "unannotated": 1, "unloaded_drivers": 1, "partial_pin": 1, "partially_annotated": 1, "unclocked_pin": 1, "unclocked": 1, "slack": 6,
    "input_slack": 6, "output_slack": 6, "port_arrival": 2, "divider_flops": 1, "root_registers": 1, "latency": 8, "pairs": 10, "end": 0,
}


def read_facts(path, records):
    path = Path(path)
    if not path.is_file():
        raise FactsError(f"{path} does not exist")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise FactsError(f"{path} is cut short (no end record)")
    facts = {}
    for line_number, line in enumerate(lines, 1):
        fields = line.split("\t")
        key = fields[0]
        if key not in records or len(fields) - 1 != records[key]:
            raise FactsError(f"{path}:{line_number}: unparsed line: {line}")
        facts.setdefault(key, []).append(fields[1:])
    return facts


def single(facts, key, path):
    if key not in facts or len(facts[key]) != 1:
        raise FactsError(f"{path}: expected one {key} record")
    return facts[key][0]


def number(text, path):
    try:
        value = float(text)
    except ValueError:
        raise FactsError(f"{path}: {text} is not a number")
    if not math.isfinite(value):
        raise FactsError(f"{path}: {text} is not a finite number")
    return value


def database_of(facts, path):
    database, written = single(facts, "database", path)
    return f"{database} ({written})"


def sources_of(facts):
    inputs = [f"{label} {kind} {file}" for label, kind, file, _ in facts.get("input", [])]
    inputs += [f"{label} from {text}" for label, text in facts.get("source", [])]
    return "; ".join(inputs)


# ============================================================================
#  Cells
# ============================================================================
def judge_cells(arguments, name):
    judgement = Judgement(name)
    for level, path in (item.split("=", 1) for item in arguments.level):
        try:
            facts = read_facts(path, CENSUS_RECORDS)
            source = database_of(facts, path)
            cells = number(single(facts, "cells", path)[0], path)
            if cells <= 0:
                raise FactsError(f"{path}: the database holds no cells")
            if name == "slvt":
                share = 100.0 * number(single(facts, "slvt_cells", path)[0], path) / cells
                judgement.row(f"{level} SLVT cells", f"{share:.2f} %", f"<= {SLVT_PCT:.1f} %",
                              share <= SLVT_PCT, source)
            else:
                area = number(single(facts, "cell_area_um2", path)[0], path)
                hold = number(single(facts, "hold_area_um2", path)[0], path)
                count = int(number(single(facts, "hold_buffers", path)[0], path))
                share = 100.0 * hold / area
                judgement.row(f"{level} hold buffers ({count}, {hold:.1f} um2)", f"{share:.2f} %",
                              f"< {HOLD_AREA_PCT:.1f} %", share < HOLD_AREA_PCT, source)
        except FactsError as error:
            judgement.error(f"{level}: {error}")
    return judgement.finish()


# ============================================================================
#  Outline
# ============================================================================
def box(fields, path):
    x0, y0, x1, y1 = (number(value, path) for value in fields)
    return x0, y0, x1, y1


def judge_outline(arguments):
    judgement = Judgement("outline")
    try:
        path = arguments.engine
        facts = read_facts(path, CENSUS_RECORDS)
        source = database_of(facts, path)
        for label in ("die", "core"):
            x0, y0, x1, y1 = box(single(facts, label, path), path)
            judgement.row(f"engine {label} width and height", f"{x1 - x0:.3f} x {y1 - y0:.3f}",
                          "square", abs((x1 - x0) - (y1 - y0)) < 0.0005, source)
        x0, y0, x1, y1 = box(single(facts, "core", path), path)
        if "synth_cell_area_um2" not in facts:
            raise FactsError(f"{path}: the database keeps no synthesized cell area")
        synthesized = number(single(facts, "synth_cell_area_um2", path)[0], path)
        start = 100.0 * synthesized / ((x1 - x0) * (y1 - y0))
        judgement.row("engine starting utilization", f"{start:.2f} %",
                      f"{ENGINE_UTILIZATION_PCT:.1f} +- {UTILIZATION_TOLERANCE} %",
                      abs(start - ENGINE_UTILIZATION_PCT) <= UTILIZATION_TOLERANCE, source)
    except FactsError as error:
        judgement.error(f"engine: {error}")

    try:
        path = arguments.top
        facts = read_facts(path, CENSUS_RECORDS)
        source = database_of(facts, path)
        x0, y0, x1, y1 = box(single(facts, "die", path), path)
        aspect = (x1 - x0) / (y1 - y0)
        judgement.row(f"top outline {x1 - x0:.1f} x {y1 - y0:.1f} um", f"{aspect:.3f} : 1",
                      f"{TOP_ASPECT} +- {ASPECT_TOLERANCE}", abs(aspect - TOP_ASPECT) <= ASPECT_TOLERANCE, source)

        # Channels run between neighbouring engines of a row, and between
        # neighbouring banks of one engine column in the spine.
        macros = facts.get("macro", [])
        engines = [(instance, box(fields[1:], path)) for instance, master, *fields in macros
                   if master == arguments.engine_module]
        banks = [(instance, box(fields[1:], path)) for instance, master, *fields in macros
                 if master == arguments.bank_module]
        if len(engines) != arguments.engines:
            raise FactsError(f"{path}: found {len(engines)} engines, not {arguments.engines}")
        rows = {}
        for instance, outline in engines:
            rows.setdefault(round(outline[1], 3), []).append((instance, outline))
        if len(rows) != 2:
            raise FactsError(f"{path}: engines stand in {len(rows)} rows, not 2")
        widest = (0.0, "")
        for row in rows.values():
            row.sort(key=lambda item: item[1][0])
            for (left, left_box), (right, right_box) in zip(row, row[1:]):
                gap = right_box[0] - left_box[2]
                if gap > widest[0]:
                    widest = (gap, f"{left} to {right}")
        judgement.row(f"widest engine channel ({widest[1]})", f"{widest[0]:.3f} um",
                      f"<= {CHANNEL_UM:.1f} um", round(widest[0], 3) <= CHANNEL_UM, source)

        north = rows[max(rows)]
        widest = (0.0, "")
        for _, column in north:
            inside = sorted((outline for _, outline in banks
                             if column[0] <= (outline[0] + outline[2]) / 2 <= column[2]),
                            key=lambda outline: outline[0])
            for left, right in zip(inside, inside[1:]):
                gap = right[0] - left[2]
                if gap > widest[0]:
                    widest = (gap, f"banks at x {left[0]:.1f} and {right[0]:.1f} um")
        if not banks:
            raise FactsError(f"{path}: found no {arguments.bank_module} macros")
        judgement.row(f"widest bank channel ({widest[1]})", f"{widest[0]:.3f} um",
                      f"<= {CHANNEL_UM:.1f} um", round(widest[0], 3) <= CHANNEL_UM, source)
    except FactsError as error:
        judgement.error(f"top: {error}")
    return judgement.finish()


# ============================================================================
#  Slack
# ============================================================================
def check_session(judgement, facts, path, expect):
    scope, mode, corner = single(facts, "session", path)
    if (scope, mode, corner) != expect:
        raise FactsError(f"{path}: session is {scope} {mode} {corner}, expected {' '.join(expect)}")
    if "engines" in facts:
        found, expected = facts["engines"][0]
        if found != expected:
            raise FactsError(f"{path}: {found} engines linked, {expected} expected")
    label = f"{SCOPES[scope]} {mode} {corner}"
    count = int(number(single(facts, "unannotated", path)[0], path))
    judgement.row(f"{label} loaded drivers without parasitics", str(count), "0", count == 0)
    for (pin,) in facts.get("unannotated_pin", []):
        judgement.note(f"no parasitics at {pin}")
    unloaded = int(number(single(facts, "unloaded_drivers", path)[0], path))
    if unloaded:
        judgement.note(f"{label}: {unloaded} drivers reach no load and carry no parasitics")
    count = int(number(single(facts, "partially_annotated", path)[0], path))
    judgement.row(f"{label} partially annotated drivers", str(count), "0", count == 0)
    for (pin,) in facts.get("partial_pin", []):
        judgement.note(f"parasitics miss some loads of {pin}")
    count = int(number(single(facts, "unclocked", path)[0], path))
    judgement.row(f"{label} unclocked registers", str(count), "0", count == 0)
    for (pin,) in facts.get("unclocked_pin", []):
        judgement.note(f"unclocked register clock pin {pin}")


def judge_slack(arguments):
    judgement = Judgement("flat-timing")
    for (mode, corner), path in zip(SESSIONS, arguments.sessions):
        try:
            facts = read_facts(path, TIMING_RECORDS)
            check_session(judgement, facts, path, ("flat", mode, corner))
            rows = facts.get("slack", [])
            for check in ("setup", "hold"):
                if not any(row[0] == check for row in rows):
                    raise FactsError(f"{path}: no {check} paths were found")
            for check, clock, worst, total, endpoints, failing in sorted(rows):
                worst = number(worst, path)
                judgement.row(f"{mode} {corner} {check} {clock}, {failing} of {endpoints} failing, "
                              f"TNS {number(total, path) / 1000:.3f} ns", f"WNS {worst:.1f} ps", ">= 0 ps", worst >= 0)
            # Port paths are timed against budgets that count from every
            # register of the flat design, not the top's, so they are shown
            # and not judged (each level's sign-off judges them).
            for record, side in (("input_slack", "from inputs"), ("output_slack", "to outputs")):
                for check, clock, worst, total, endpoints, failing in sorted(facts.get(record, [])):
                    judgement.note(f"{mode} {corner} {check} {clock} {side}, not judged: "
                                   f"WNS {number(worst, path):.1f} ps, {failing} of {endpoints} under 0")
            judgement.note(f"{mode} {corner} from {sources_of(facts)}")
        except FactsError as error:
            judgement.error(f"{mode} {corner}: {error}")
    return judgement.finish()


# ============================================================================
#  Clock tree
# ============================================================================
def tree_facts(judgement, path, scope):
    facts = read_facts(path, TIMING_RECORDS)
    check_session(judgement, facts, path, (scope, "func", "SS"))
    if "latency" not in facts or "pairs" not in facts:
        raise FactsError(f"{path}: the session wrote no clock arrivals")
    return facts


def judge_insertion(arguments):
    judgement = Judgement("insertion")
    for scope, path, limits, origin in (("engine", arguments.engine, INSERTION_ENGINE_PS, "engine pin"),
                                        ("flat", arguments.flat, INSERTION_TOTAL_PS, "top pin")):
        try:
            facts = tree_facts(judgement, path, scope)
            latencies = {(level, clock): fields for level, clock, *fields in facts["latency"]}
            for clock, limit in limits.items():
                if ("engine", clock) not in latencies:
                    raise FactsError(f"{path}: no engine register is clocked by {clock}")
                count, low, mean, high, low_pin, high_pin = latencies[("engine", clock)]
                high = number(high, path)
                judgement.row(f"{SCOPES[scope]}, {clock} at {count} engine flops from the {origin}",
                              f"{high:.1f} ps", f"<= {limit:.0f} ps", high <= limit, high_pin)
                judgement.note(f"{SCOPES[scope]} {clock} earliest {number(low, path):.1f} ps, mean {number(mean, path):.1f} ps")
            judgement.note(f"{SCOPES[scope]} from {sources_of(facts)}")
        except FactsError as error:
            judgement.error(f"{scope}: {error}")
    return judgement.finish()


def pair_rows(judgement, facts, path, scope, select, limits):
    judged = 0
    for place, launch, capture, count, low, low_launch, low_capture, high, high_launch, high_capture in facts["pairs"]:
        if not select(launch, capture):
            continue
        low, high = number(low, path), number(high, path)
        if abs(low) >= abs(high):
            skew, launch_pin, capture_pin = low, low_launch, low_capture
        else:
            skew, launch_pin, capture_pin = high, high_launch, high_capture
        limit = limits[place]
        where = {"engine": "engine branches", "root": "engine root to branches",
                 "top": "inside the top", "across": "across the boundary"}[place]
        judgement.row(f"{SCOPES[scope]}, {where}, {launch} to {capture} ({count} pairs)", f"{skew:+.1f} ps",
                      f"|skew| <= {limit:.0f} ps", abs(skew) <= limit, f"{launch_pin} -> {capture_pin}")
        judged += 1
    return judged


def judge_pairs(arguments, name):
    judgement = Judgement(name)
    if name == "skew":
        def select(launch, capture):
            return launch == capture
        inside, outside = SKEW_ENGINE_PS, SKEW_HIERARCHY_PS
    else:
        def select(launch, capture):
            return {launch, capture} in ({"clk_ch", "clk_d2"}, {"clk_ch", "clk_d4"})
        inside, outside = RATIO_ENGINE_PS, RATIO_HIERARCHY_PS
    limits = {"engine": inside, "root": inside, "top": outside, "across": outside}
    for scope, path in (("engine", arguments.engine), ("flat", arguments.flat)):
        try:
            facts = tree_facts(judgement, path, scope)
            judged = pair_rows(judgement, facts, path, scope, select, limits)
            if judged == 0:
                raise FactsError(f"{path}: no register pairs of these clocks were found")
            if name == "divided-skew":
                for place, launch, capture, count, low, _, _, high, _, _ in facts["pairs"]:
                    if {launch, capture} == set(DIVIDED):
                        judgement.note(f"{scope} {place} {launch} to {capture}: {count} pairs from "
                                       f"{number(low, path):+.1f} to {number(high, path):+.1f} ps, "
                                       "not judged, since the specification budgets only clk_ch against a divided clock")
            judgement.note(f"{SCOPES[scope]} from {sources_of(facts)}")
        except FactsError as error:
            judgement.error(f"{scope}: {error}")
    return judgement.finish()


# ============================================================================
#  Static IR drop
# ============================================================================
# Specification, section 1: the drop targets hold at SS, 0.63 V
SUPPLY_V = 0.63


def read_nodes(run, net):
    # Voltage and place in um of every node that the run lists for one net
    path = Path(run) / "ir" / f"{net}.voltage.csv"
    if not path.is_file():
        raise FactsError(f"{path} does not exist")
    with path.open(newline="") as stream:
        reader = csv.reader(stream)
        header = [column.strip().lower() for column in next(reader, [])]
        columns = {}
        for role, pattern in (("x", r"^x( location)?$"), ("y", r"^y( location)?$"), ("voltage", r"^voltage$")):
            found = [index for index, column in enumerate(header) if re.match(pattern, column)]
            if len(found) != 1:
                raise FactsError(f"{path}: no single {role} column in the header {header}")
            columns[role] = found[0]
        nodes = []
        for line, fields in enumerate(reader, 2):
            try:
                nodes.append(tuple(float(fields[columns[role]]) for role in ("x", "y", "voltage")))
            except (ValueError, IndexError):
                raise FactsError(f"{path}:{line}: unparsed line: {','.join(fields)}")
    if not nodes:
        raise FactsError(f"{path} holds no nodes")
    return nodes


def worst_drop(voltages):
    # A ground net sits near 0 V and drops upwards
    if max(voltages) < SUPPLY_V / 2:
        return max(voltages)
    return SUPPLY_V - min(voltages)


def ir_status(run):
    path = Path(run) / "report.json"
    if not path.is_file():
        raise FactsError(f"{path} does not exist")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise FactsError(f"{path}: {error}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise FactsError(f"{path}: the run has no ir check")
    return check.get("status", "unknown")


def judge_ir(arguments):
    judgement = Judgement("ir-drop")
    try:
        path = arguments.top_census
        facts = read_facts(path, CENSUS_RECORDS)
        engines = {instance: box(fields[1:], path) for instance, master, *fields in facts.get("macro", [])
                   if master == arguments.engine_module}
        if len(engines) != arguments.engines:
            raise FactsError(f"{path}: found {len(engines)} engines, not {arguments.engines}")
        for label, run in (("engine", arguments.engine_run), ("top", arguments.top_run)):
            judgement.note(f"{label} run {run}, its ir check: {ir_status(run)}")
        nets = sorted(path.name[:-len(".voltage.csv")] for path in (Path(arguments.engine_run) / "ir").glob("*.voltage.csv"))
        if not nets:
            raise FactsError(f"{arguments.engine_run}/ir holds no voltage files")
        for net in nets:
            engine_drop = worst_drop([voltage for _, _, voltage in read_nodes(arguments.engine_run, net)])
            top_nodes = read_nodes(arguments.top_run, net)
            judgement.note(f"{net} worst drop: engine {100 * engine_drop / SUPPLY_V:.3f} % (share {IR_ENGINE_PCT} %), "
                           f"top {100 * worst_drop([v for _, _, v in top_nodes]) / SUPPLY_V:.3f} % (share {IR_TOP_PCT} %)")
            worst = ("", -1.0)
            for instance, (x0, y0, x1, y1) in sorted(engines.items()):
                inside = [voltage for x, y, voltage in top_nodes if x0 <= x <= x1 and y0 <= y <= y1]
                if not inside:
                    raise FactsError(f"{net}: the top run lists no node over {instance}")
                total = 100.0 * (worst_drop(inside) + engine_drop) / SUPPLY_V
                if total > worst[1]:
                    worst = (instance, total)
            judgement.row(f"{net} top at {worst[0]} plus engine worst", f"{worst[1]:.3f} %",
                          f"<= {IR_TOTAL_PCT:.1f} %", worst[1] <= IR_TOTAL_PCT,
                          f"{arguments.top_run}, {arguments.engine_run}")
    except FactsError as error:
        judgement.error(str(error))
    return judgement.finish()


# ============================================================================
#  Command line
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("slvt", "hold-buffers"):
        command = commands.add_parser(name)
        command.add_argument("--level", action="append", required=True, help="LEVEL=census facts")
    command = commands.add_parser("outline")
    command.add_argument("--engine", required=True)
    command.add_argument("--top", required=True)
    command = commands.add_parser("flat-timing")
    command.add_argument("sessions", nargs=len(SESSIONS), help="facts of each mode at SS and FF, in the order of SESSIONS")
    for name in ("insertion", "skew", "divided-skew"):
        command = commands.add_parser(name)
        command.add_argument("--engine", required=True)
        command.add_argument("--flat", required=True)
    command = commands.add_parser("ir-drop")
    command.add_argument("--engine-run", required=True)
    command.add_argument("--top-run", required=True)
    command.add_argument("--top-census", required=True)
    for command in commands.choices.values():
        command.add_argument("--engine-module", default="det_engine")
        command.add_argument("--bank-module", default="fakeregfile_128x64")
        command.add_argument("--engines", type=int, default=8)
    arguments = parser.parse_args()

    if arguments.command in ("slvt", "hold-buffers"):
        return judge_cells(arguments, arguments.command)
    if arguments.command == "outline":
        return judge_outline(arguments)
    if arguments.command == "flat-timing":
        return judge_slack(arguments)
    if arguments.command == "insertion":
        return judge_insertion(arguments)
    if arguments.command in ("skew", "divided-skew"):
        return judge_pairs(arguments, arguments.command)
    return judge_ir(arguments)


if __name__ == "__main__":
    sys.exit(main())
