#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_coeff_pkg.py : writes the interpolator coefficient package
# ---------------------------------------------------------------------------

import pathlib
import sys

from detector import COEFFICIENTS

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
PACKAGE_PATH = REPOSITORY / "rtl" / "engine" / "interp_coeff_pkg.sv"
RULE = "// " + "-" * 75


def literal(value):
    if value < 0:
        return f"-8'sd{-value}"
    return f"8'sd{value}"


def package_text():
    lines = [
        RULE,
        "// interp_coeff_pkg.sv : interpolator coefficients from model/gen_coeff_pkg.py, do not edit",
        RULE,
        "",
        "package interp_coeff_pkg;",
        "",
        "  // Lagrange weight times 64, case items in hex digits of taps, phase, index",
        "  function automatic logic signed [7:0] interp_coeff(input int taps, input logic [3:0] phase, input int index);",
        "    case (taps * 256 + int'(phase) * 16 + index)",
    ]
    for taps in sorted(COEFFICIENTS):
        for phase, row in enumerate(COEFFICIENTS[taps]):
            for index, value in enumerate(row):
                key = f"'h{taps}_{phase:x}_{index}:"
                lines.append(f"      {key:<9} interp_coeff = {literal(value)};")
    lines += [
        "      default:  interp_coeff = 8'sd0;",
        "    endcase",
        "  endfunction",
        "",
        "endpackage",
        "",
    ]
    return "\n".join(lines)


def main():
    path = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else PACKAGE_PATH
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(package_text())
    print(f"wrote {path}")


if __name__ == "__main__":
    main()
