#!/usr/bin/env python3
"""Timing model of one corner from two models of the same session, one written with the
constraints' derates and one without.

The check arcs (setup, hold, pulse width, period) come from the derated model, because a parent's
cell-delay derate does not reach them. Every delay arc comes from the model without derates, for
the parent's derate to scale. Nothing else is changed: every arc stays the block's own delay or
check, so a parent that times a real path through the model gets the block's part of it.
"""
import argparse
import re
import sys

PREFIX = "timing_model"
CHECKS = {"setup_rising", "setup_falling", "hold_rising", "hold_falling", "recovery_rising",
          "recovery_falling", "removal_rising", "removal_falling", "min_pulse_width", "minimum_period"}
DELAYS = {"rising_edge", "falling_edge", "combinational", "min_clock_tree_path", "max_clock_tree_path"}


class ModelError(Exception):
    pass


def closing_brace(text, start):
    """Index just past the brace that closes the one at text[start]."""
    depth = 0
    index = start
    quoted = False
    while index < len(text):
        char = text[index]
        if quoted:
            quoted = char != '"'
        elif char == '"':
            quoted = True
        elif text.startswith("/*", index):
            end = text.find("*/", index)
            if end < 0:
                raise ModelError("a comment is never closed")
            index = end + 1
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ModelError("a group is never closed")


def groups(text, pattern, start=0, end=None):
    """(name, brace, group end) of each group whose head matches pattern, one level deep."""
    found = []
    for match in re.compile(pattern).finditer(text, start, len(text) if end is None else end):
        if found and match.start() < found[-1][2]:
            continue
        brace = text.index("{", match.start())
        found.append((match.group(1), brace, closing_brace(text, brace)))
    return found


def timing_groups(text):
    """Every timing group of the model's cell as (key, start, end), in file order. The model
    writer gives each delay arc's early times a group of their own, marked by an sdf_cond."""
    cells = groups(text, r'\bcell\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
    if len(cells) != 1:
        raise ModelError(f"{len(cells)} cells, not one")
    _, cell_start, cell_end = cells[0]
    found = []
    for pin, pin_start, pin_end in groups(text, r'\n\s*pin\s*\(\s*"([^"]+)"\s*\)\s*\{', cell_start + 1, cell_end - 1):
        count = {}
        for _, start, end in groups(text, r"\n\s*(timing)\s*\(\s*\)\s*\{", pin_start + 1, pin_end - 1):
            body = text[start:end]
            kind = re.search(r"\btiming_type\s*:\s*(\w+)\s*;", body)
            if not kind:
                raise ModelError(f"pin {pin} has a timing group without timing_type")
            related = re.search(r'\brelated_pin\s*:\s*"([^"]*)"\s*;', body)
            side = "early" if re.search(r"\bsdf_cond\s*:", body) else "late"
            key = (pin, related.group(1) if related else "", kind.group(1), side)
            count[key] = count.get(key, 0) + 1
            found.append((key + (count[key],), start, end))
    if not found:
        raise ModelError("the cell has no timing group")
    return found


def compose(derated, nominal):
    derated_groups = timing_groups(derated)
    nominal_groups = timing_groups(nominal)
    if [key for key, _, _ in derated_groups] != [key for key, _, _ in nominal_groups]:
        raise ModelError("the two models do not have the same timing groups in the same order")

    # Check arcs from the derated model, delay arcs from the other
    pieces = []
    position = 0
    counts = {"check": 0, "delay": 0}
    for (key, start, end), (_, derated_start, derated_end) in zip(nominal_groups, derated_groups):
        pin, related, kind, side, _ = key
        pieces.append(nominal[position:start])
        if kind in CHECKS:
            pieces.append(derated[derated_start:derated_end])
            counts["check"] += 1
        elif kind in DELAYS:
            pieces.append(nominal[start:end])
            counts["delay"] += 1
        else:
            raise ModelError(f"pin {pin} has a timing group of type {kind}, which this script does not place")
        position = end
    pieces.append(nominal[position:])
    if not counts["check"] or not counts["delay"]:
        raise ModelError(f"the model has {counts['check']} check and {counts['delay']} delay groups")
    return "".join(pieces), counts


def read(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ModelError(f"cannot read {path}: {error.strerror}") from error
    first, _, rest = text.partition("\n")
    return rest if "generated-by:" in first else text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--derated", required=True, help="model written with the constraints' derates")
    parser.add_argument("--nominal", required=True, help="model written without derates")
    parser.add_argument("--header", required=True)
    parser.add_argument("--note", action="append", default=[], help="comment line after the header")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        model, counts = compose(read(arguments.derated), read(arguments.nominal))
    except ModelError as error:
        print(f"{PREFIX}: ERROR: {error}")
        return 2
    lines = [f"/* {arguments.header} */"] + [f"/* {note} */" for note in arguments.note]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n" + model)
    print(f"{PREFIX}: {counts['check']} check groups with the derates, {counts['delay']} delay groups without")
    print(f"{PREFIX}: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
