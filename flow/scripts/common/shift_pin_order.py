#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# shift_pin_order.py : move groups of rows in an edge pin order file
# ---------------------------------------------------------------------------
#
#   shift_pin_order.py FILE EDGE:REGEX=SHIFT_UM [...]
#
# Each rule moves the pin rows on EDGE whose whole name matches REGEX
# by SHIFT_UM along the edge. A row takes the first rule that matches it.
# A shift must be a whole number of tracks of the pin's layer, so that a
# pin on a track stays on one. The pitch column is written again for every
# row, each edge's rows in rising offset. The script stops with an error,
# leaving FILE as it was, if two pins would share an offset or two pins of
# one layer would lie closer than two tracks. Comments and other rows are
# kept as they are.

import re
import sys

# Track pitch along each edge, in nm, of the layers that carry pins: x
# pitch on the north and south edges, y pitch on the east and west edges.
TRACK_PITCH_NM = {
    ("M4", "ns"): 36, ("M4", "ew"): 48,
    ("M5", "ns"): 48, ("M5", "ew"): 48,
    ("M7", "ns"): 64, ("M7", "ew"): 64,
}


def fail(message):
    sys.exit(f"shift_pin_order: {message}")


def parse_rules(arguments):
    rules = []
    for argument in arguments:
        try:
            where, shift = argument.rsplit("=", 1)
            edge, pattern = where.split(":", 1)
            shift_nm = round(float(shift) * 1000)
            re.compile(pattern)
        except (ValueError, re.error):
            fail(f"rule '{argument}' is not EDGE:REGEX=SHIFT_UM")
        if edge not in ("north", "south", "east", "west"):
            fail(f"rule '{argument}': edge '{edge}'")
        if abs(shift_nm - float(shift) * 1000) > 1e-6:
            fail(f"rule '{argument}': shift is not a whole number of nm")
        rules.append([edge, pattern, shift_nm, 0])
    return rules


def main():
    if len(sys.argv) < 3:
        fail("usage: shift_pin_order.py FILE EDGE:REGEX=SHIFT_UM [...]")
    path = sys.argv[1]
    rules = parse_rules(sys.argv[2:])
    with open(path) as stream:
        lines = stream.read().split("\n")

    rows = []
    for number, line in enumerate(lines, 1):
        fields = line.split("#", 1)[0].split()
        if not fields or fields[0] != "pin":
            continue
        if len(fields) != 6:
            fail(f"{path}:{number}: a pin row has six fields")
        _, name, edge, layer, offset, _ = fields
        offset_nm = round(float(offset) * 1000)
        for rule in rules:
            if rule[0] == edge and re.fullmatch(rule[1], name):
                axis = "ns" if edge in ("north", "south") else "ew"
                pitch = TRACK_PITCH_NM.get((layer, axis))
                if pitch is None:
                    fail(f"{path}:{number}: no track pitch for {layer} on the {edge} edge")
                if rule[2] % pitch:
                    fail(f"{path}:{number}: {name}: shift {rule[2]} nm is not a whole number of {layer} tracks ({pitch} nm)")
                offset_nm += rule[2]
                rule[3] += 1
                break
        rows.append((number - 1, name, edge, layer, offset_nm))

    # Each edge's rows go back into the lines that the edge's rows held, in
    # rising offset, since a moved group may pass pins of another layer.
    out = list(lines)
    for edge in ("north", "east", "south", "west"):
        held = [row for row in rows if row[2] == edge]
        ordered = sorted(held, key=lambda row: row[4])
        previous = None
        last_on_layer = {}
        for slot, (_, name, _, layer, offset_nm) in zip([row[0] for row in held], ordered):
            if previous is not None and offset_nm == previous:
                fail(f"{name} would lie at the same offset as the pin before it on the {edge} edge")
            if layer in last_on_layer and offset_nm - last_on_layer[layer][1] < 2 * TRACK_PITCH_NM[(layer, "ns" if edge in ("north", "south") else "ew")]:
                fail(f"{name} would lie closer than two {layer} tracks to {last_on_layer[layer][0]} on the {edge} edge")
            pitch_text = "-" if previous is None else f"{(offset_nm - previous) / 1000:.3f}"
            out[slot] = f"pin     {name:<22} {edge:<7} {layer:<7} {offset_nm / 1000:10.3f}  {pitch_text:>8}"
            previous = offset_nm
            last_on_layer[layer] = (name, offset_nm)

    for edge, pattern, _, count in rules:
        if count == 0:
            fail(f"rule {edge}:{pattern} matches no row")
    with open(path, "w") as stream:
        stream.write("\n".join(out))
    for edge, pattern, shift, count in rules:
        print(f"{edge}:{pattern}: {count} rows moved {shift / 1000:+.3f} um")


if __name__ == "__main__":
    main()
