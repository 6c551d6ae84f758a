# ---------------------------------------------------------------------------
# cell_primitives.py : gate primitive models of the kit's logic cells
# ---------------------------------------------------------------------------

import itertools
import operator
import re
from functools import reduce

MODULE = re.compile(r"^module (\w+)\s*\((.*?)\);(.*?)^endmodule", re.S | re.M)
NAME = re.compile(r"\b(_\d+_|[A-Za-z]\w*)\b")
CONSTANT = re.compile(r"1'[hb]([01])")

# Icarus evaluates a gate primitive of up to four inputs as one functor
GATE_INPUTS = 4
GATES = {
    "and": lambda bits: int(all(bits)),
    "nand": lambda bits: 1 - int(all(bits)),
    "or": lambda bits: int(any(bits)),
    "nor": lambda bits: 1 - int(any(bits)),
    "xor": lambda bits: reduce(operator.xor, bits),
    "xnor": lambda bits: 1 - reduce(operator.xor, bits),
}


# ============================================================================
#  Truth tables
# ============================================================================
def evaluate(assigns, net, values):
    # Python's ~ turns 0 and 1 into -1 and -2, whose lowest bit is still the
    # Verilog result, so the expressions are evaluated as they stand.
    if net not in values:
        expression = CONSTANT.sub(r"\1", assigns[net])
        expression = NAME.sub(lambda match: str(evaluate(assigns, match.group(1), values)), expression)
        values[net] = eval(expression) & 1
    return values[net]


def read_cells(text, masters):
    # Inputs, outputs and truth tables of the logic cells among masters, from
    # the Verilog that Yosys writes from the Liberty functions. Flops, latches
    # and clock gates are left out and keep their own models.
    cells = {}
    for match in MODULE.finditer(text):
        name, _ports, body = match.groups()
        if name not in masters or "always" in body:
            continue
        inputs = re.findall(r"^\s*input (\w+);", body, re.M)
        outputs = re.findall(r"^\s*output (\w+);", body, re.M)
        assigns = dict(re.findall(r"^\s*assign (\w+) = (.*?);", body, re.M))
        tables = {}
        for output in outputs:
            tables[output] = [evaluate(assigns, output, dict(zip(inputs, bits)))
                              for bits in itertools.product((0, 1), repeat=len(inputs))]
        cells[name] = (inputs, tables)
    return cells


# ============================================================================
#  Gate trees
# ============================================================================
def primes(minterms, width):
    # Prime implicants as strings of 0, 1 and -
    cubes = {format(minterm, f"0{width}b") for minterm in minterms}
    found = set()
    while cubes:
        merged = set()
        used = set()
        for first, second in itertools.combinations(sorted(cubes), 2):
            differ = [index for index in range(width) if first[index] != second[index]]
            if len(differ) == 1 and "-" not in (first[differ[0]], second[differ[0]]):
                merged.add(first[:differ[0]] + "-" + first[differ[0] + 1:])
                used.update((first, second))
        found |= cubes - used
        cubes = merged
    return sorted(found)


def bits_of(minterm, width):
    return [(minterm >> (width - 1 - index)) & 1 for index in range(width)]


def read_once_groups(table, width, value):
    # Input groups of table == value as an OR of ANDs of plain inputs, each
    # input used once, or None
    minterms = [minterm for minterm in range(2 ** width) if table[minterm] == value]
    if not minterms or len(minterms) == 2 ** width:
        return None
    groups = []
    used = set()
    for cube in primes(minterms, width):
        group = [index for index, literal in enumerate(cube) if literal == "1"]
        if "0" in cube or used & set(group):
            return None
        used |= set(group)
        groups.append(group)
    if len(groups) > GATE_INPUTS or any(len(group) > GATE_INPUTS for group in groups):
        return None
    return groups


def gate_tree(table, inputs):
    # Gate primitives for one output: a final gate and its input gates, each
    # given as (gate, input names), or None where no such tree fits
    width = len(inputs)
    if width == 1 and table in ([0, 1], [1, 0]):
        return [("buf" if table == [0, 1] else "not", inputs)]
    if 2 <= width <= GATE_INPUTS:
        for gate, function in GATES.items():
            if all(table[minterm] == function(bits_of(minterm, width)) for minterm in range(2 ** width)):
                return [(gate, inputs)]

    # OR of ANDs, or AND of ORs from the dual function
    dual = [1 - table[(2 ** width - 1) ^ minterm] for minterm in range(2 ** width)]
    for function, value, final, inner in ((table, 1, "or", "and"), (table, 0, "nor", "and"),
                                          (dual, 1, "and", "or"), (dual, 0, "nand", "or")):
        groups = read_once_groups(function, width, value)
        if groups is not None:
            return [(final, [tuple(inputs[index] for index in group) for group in groups]), inner]
    return None


# ============================================================================
#  Models
# ============================================================================
def table_primitive(name, output, inputs, table):
    # Every prime implicant of both values, so an unknown input that the
    # output does not depend on leaves it known
    width = len(inputs)
    rows = []
    for value in (1, 0):
        for cube in primes([minterm for minterm in range(2 ** width) if table[minterm] == value], width):
            rows.append("    " + " ".join("?" if literal == "-" else literal for literal in cube) + f" : {value};")
    return (f"primitive {name}__{output} ({output}, {', '.join(inputs)});\n"
            f"  output {output};\n"
            f"  input  {', '.join(inputs)};\n"
            "  table\n" + "\n".join(rows) + "\n  endtable\nendprimitive\n")


def primitive_models(cells, broken=None):
    # One module per cell with the same ports, built from gate primitives, or
    # from a table primitive where no gate tree fits. The broken cell gets an
    # inverted first output, for the check of these models.
    text = []
    counts = {"gates": 0, "tables": 0}
    for name, (inputs, tables) in sorted(cells.items()):
        outputs = list(tables)
        lines = [f"module {name} ({', '.join(inputs + outputs)});"]
        lines += [f"  input  {pin};" for pin in inputs] + [f"  output {pin};" for pin in outputs]
        primitives = []
        kind = "gates"
        for output in outputs:
            table = tables[output]
            target = output
            if name == broken and output == outputs[0]:
                target = f"{output}_inverted"
                lines.append(f"  wire   {target};")
                lines.append(f"  not ({output}, {target});")
            if not inputs:
                lines.append(f"  assign {target} = 1'b{table[0]};")
                continue
            tree = gate_tree(table, inputs)
            if tree is None:
                primitives.append(table_primitive(name, output, inputs, table))
                lines.append(f"  {name}__{output} u_{output} ({target}, {', '.join(inputs)});")
                kind = "tables"
                continue
            (final, terms), *inner = tree
            if not inner:
                lines.append(f"  {final} ({target}, {', '.join(terms)});")
                continue
            names = []
            for index, term in enumerate(terms):
                if len(term) == 1:
                    names.append(term[0])
                    continue
                names.append(f"{output}_{index}")
                lines.append(f"  wire   {output}_{index};")
                lines.append(f"  {inner[0]} ({output}_{index}, {', '.join(term)});")
            lines.append(f"  {final} ({target}, {', '.join(names)});")
        lines.append("endmodule\n")
        counts[kind] += 1
        text.append("".join(primitives) + "\n".join(lines))
    return "\n".join(text), counts


# ============================================================================
#  Check bench
# ============================================================================
def check_bench(cells, liberty_text):
    # Testbench that drives every 0, 1 and X combination into each cell's
    # primitive model and its Liberty model (renamed with a suffix). A known
    # Liberty output must be met exactly. An X there that the primitive
    # model resolves is counted.
    renamed = MODULE.sub(lambda match: (f"module {match.group(1)}__liberty ({match.group(2)});{match.group(3)}endmodule"
                                        if match.group(1) in cells else ""), liberty_text)
    lines = ["`timescale 1ps / 1ps", "", "module cell_check_tb;", ""]
    body = []
    for index, (name, (inputs, tables)) in enumerate(sorted(cells.items())):
        if not inputs:
            continue
        outputs = list(tables)
        lines.append(f"  logic [{len(inputs) - 1}:0] in_{index};")
        lines.append(f"  wire  [{len(outputs) - 1}:0] model_{index};")
        lines.append(f"  wire  [{len(outputs) - 1}:0] liberty_{index};")
        for suffix, wires in (("", "model"), ("__liberty", "liberty")):
            pins = [f".{pin}(in_{index}[{bit}])" for bit, pin in enumerate(inputs)]
            pins += [f".{pin}({wires}_{index}[{bit}])" for bit, pin in enumerate(outputs)]
            lines.append(f"  {name}{suffix} u_{wires}_{index} ({', '.join(pins)});")
        body += [
            f"    errors = 0;",
            f"    resolved = 0;",
            f"    for (int code = 0; code < {3 ** len(inputs)}; code++) begin",
            f"      digits = code;",
            f"      for (int pin = 0; pin < {len(inputs)}; pin++) begin",
            f"        in_{index}[pin] = digits % 3 == 2 ? 1'bx : digits % 3;",
            f"        digits = digits / 3;",
            f"      end",
            f"      #1;",
            f"      for (int pin = 0; pin < {len(outputs)}; pin++) begin",
            f"        if (liberty_{index}[pin] !== 1'bx && model_{index}[pin] !== liberty_{index}[pin]) errors++;",
            f"        if (liberty_{index}[pin] === 1'bx && model_{index}[pin] !== 1'bx) resolved++;",
            f"      end",
            f"    end",
            f"    $display(\"CELL {name} {3 ** len(inputs)} errors %0d resolved %0d\", errors, resolved);",
        ]
    lines += ["", "  int digits;", "  int errors;", "  int resolved;", "", "  initial begin"] + body
    lines += ["    $display(\"CELLS CHECKED\");", "    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines), renamed
