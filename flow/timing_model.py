#!/usr/bin/env python3
"""Timing model of one corner, from two models of one session written with and without derates."""
import argparse
import bisect
import re
import sys

PREFIX = "timing_model"
CHECKS = {"setup_rising", "setup_falling", "hold_rising", "hold_falling", "recovery_rising",
          "recovery_falling", "removal_rising", "removal_falling", "min_pulse_width", "minimum_period"}
DELAYS = {"rising_edge", "falling_edge", "combinational", "min_clock_tree_path", "max_clock_tree_path"}
TABLE = r"\b(%s)\s*\(\s*(\w*)\s*\)\s*\{(\s*(?:index_\d\s*\([^)]*\)\s*;\s*)*)values\s*\((.*?)\)\s*;"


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


def numbers(text):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError as error:
        raise ModelError(f"cannot read the numbers '{text}'") from error


def templates(text):
    """{name: (variables, indices)} of the library's table templates."""
    found = {}
    for name, start, end in groups(text, r"\blu_table_template\s*\(\s*(\w+)\s*\)\s*\{"):
        body = text[start:end]
        variables = dict(re.findall(r"\bvariable_(\d)\s*:\s*(\w+)\s*;", body))
        indices = {key: numbers(value) for key, value in re.findall(r'\bindex_(\d)\s*\(\s*"([^"]*)"\s*\)', body)}
        found[name] = ([variables[key] for key in sorted(variables)], [indices[key] for key in sorted(indices)])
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


class Table:
    """One lookup table of a timing group, with its own indices or its template's."""

    def __init__(self, match, library_templates):
        self.kind, template, inline, values = match.groups()
        rows = [numbers(row) for row in re.findall(r'"([^"]*)"', values)]
        if template == "scalar":
            self.variables, indices = [], [[0.0]]
        elif template in library_templates:
            self.variables, indices = library_templates[template]
        else:
            raise ModelError(f"{self.kind} uses the unknown template '{template}'")
        own = {key: numbers(value) for key, value in re.findall(r'index_(\d)\s*\(\s*"([^"]*)"\s*\)', inline)}
        self.indices = [own.get(str(number + 1), index) for number, index in enumerate(indices)]
        self.rows = rows if len(self.indices) == 2 else [[value for row in rows for value in row]]
        if len(self.indices) == 1:
            self.indices = [[0.0]] + self.indices
        if len(self.rows) != len(self.indices[0]) or any(len(row) != len(self.indices[1]) for row in self.rows):
            raise ModelError(f"a {self.kind} table does not fit its indices")

    def at(self, first, second):
        """Bilinear value, extended linearly beyond the last points as the timer does."""
        def bracket(points, value):
            if len(points) == 1:
                return 0, 0, 0.0
            high = min(max(bisect.bisect_right(points, value), 1), len(points) - 1)
            low = high - 1
            return low, high, (value - points[low]) / (points[high] - points[low])

        row_low, row_high, row_share = bracket(self.indices[0], first)
        column_low, column_high, column_share = bracket(self.indices[1], second)

        def along(row):
            values = self.rows[row]
            return values[column_low] + (values[column_high] - values[column_low]) * column_share

        return along(row_low) + (along(row_high) - along(row_low)) * row_share

    def text(self, match):
        head = match.group(0)[:match.start(4) - match.start(0)]
        return head + ",\\\n ".join('"' + ",".join(f"{value:.2f}" for value in row) + '"' for row in self.rows) + ");"


def shift_tables(body, names, library_templates, change):
    """The group's text with change(table) applied to every table named; change edits table.rows."""
    def edit(match):
        table = Table(match, library_templates)
        change(table)
        return table.text(match)

    shifted, count = re.subn(TABLE % "|".join(names), edit, body, flags=re.S)
    if count == 0:
        raise ModelError(f"a group has none of the tables {', '.join(names)}")
    return shifted


def tables(body, names, library_templates):
    return {match.group(1): Table(match, library_templates)
            for match in re.finditer(TABLE % "|".join(names), body, flags=re.S)}


def add(offset):
    def change(table):
        table.rows = [[value + offset for value in row] for row in table.rows]
    return change


def compose(derated, nominal, offsets, early_derate, late_derate, check):
    derated_groups = timing_groups(derated)
    nominal_groups = timing_groups(nominal)
    if [key for key, _, _ in derated_groups] != [key for key, _, _ in nominal_groups]:
        raise ModelError("the two models do not have the same timing groups in the same order")
    library_templates = templates(nominal)

    # Check arcs from the derated model, delay arcs from the other
    # A parent's cell derate scales every delay arc but never a setup or hold arc. The port
    # budgets count from a reference register's late arrival for a max delay and its early one
    # for a min delay, while a parent counts them from the mean, so each check arc of a clock
    # takes its late (setup) or early (hold) offset.
    bodies = []
    shifted = {name: 0 for name in offsets}
    for (key, start, end), (_, derated_start, derated_end) in zip(nominal_groups, derated_groups):
        pin, related, kind, side, _ = key
        if kind in CHECKS:
            body = derated[derated_start:derated_end]
        elif kind in DELAYS:
            body = nominal[start:end]
        else:
            raise ModelError(f"pin {pin} has a timing group of type {kind}, which this script does not place")
        if related in offsets and kind.startswith(("setup", "hold")):
            late, early = offsets[related]
            offset = late if kind.startswith("setup") else early
            body = shift_tables(body, ["rise_constraint", "fall_constraint"], library_templates, add(offset))
            shifted[related] += 1
        bodies.append(body)

    # Clock-to-output arcs, early and late side by side
    # The late times lose the late offset and the early times gain the early one, less the
    # parent's derate. Where a register drives an output through one path the two times are
    # nearly equal and cannot take both, so the corner's own check takes its offset in full and
    # the other time is held at it: the other check then reads short of the flat timing, never
    # beyond it.
    pairs = {}
    for number, (key, _, _) in enumerate(nominal_groups):
        pin, related, kind, side, count = key
        if related in offsets and kind.endswith("_edge"):
            if count != 1:
                raise ModelError(f"pin {pin} has {count} {side} {kind} groups from {related}")
            pairs.setdefault((pin, related, kind), {})[side] = number
    for (pin, related, kind), sides in pairs.items():
        if set(sides) != {"early", "late"}:
            raise ModelError(f"pin {pin} has no {'early' if 'early' not in sides else 'late'} {kind} group")
        late_offset, early_offset = offsets[related]
        early_shift = early_offset / early_derate
        late_shift = -late_offset / late_derate
        names = ["cell_rise", "cell_fall"]
        early = tables(bodies[sides["early"]], names, library_templates)
        late = tables(bodies[sides["late"]], names, library_templates)
        if set(early) != set(late):
            raise ModelError(f"pin {pin}: the early and late {kind} groups hold different tables")
        for name in early:
            if early[name].variables != late[name].variables:
                raise ModelError(f"pin {pin}: the early and late {name} tables have different variables")
        if check == "setup":
            def late_change(table):
                add(late_shift)(table)

            def early_change(table):
                limit = late[table.kind]
                table.rows = [[min(value + early_shift, limit.at(first, second) + late_shift)
                               for second, value in zip(table.indices[1], row)]
                              for first, row in zip(table.indices[0], table.rows)]
        else:
            def early_change(table):
                add(early_shift)(table)

            def late_change(table):
                limit = early[table.kind]
                table.rows = [[max(value + late_shift, limit.at(first, second) + early_shift)
                               for second, value in zip(table.indices[1], row)]
                              for first, row in zip(table.indices[0], table.rows)]
        bodies[sides["early"]] = shift_tables(bodies[sides["early"]], names, library_templates, early_change)
        bodies[sides["late"]] = shift_tables(bodies[sides["late"]], names, library_templates, late_change)
        shifted[related] += 2

    pieces = []
    position = 0
    for (key, start, end), body in zip(nominal_groups, bodies):
        pieces.append(nominal[position:start])
        pieces.append(body)
        position = end
    pieces.append(nominal[position:])
    for name, count in shifted.items():
        if count == 0:
            raise ModelError(f"no check or clock-to-output arc is related to clock {name}")
    return "".join(pieces), shifted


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
    parser.add_argument("--offset", nargs=3, action="append", default=[], metavar=("CLOCK", "LATE", "EARLY"),
                        help="a clock's reference offsets in ps: late arrival less the mean, mean less early")
    parser.add_argument("--derates", nargs=2, type=float, required=True, metavar=("EARLY", "LATE"),
                        help="the parent's cell derates")
    parser.add_argument("--check", choices=["setup", "hold"], required=True, help="the check of this corner")
    parser.add_argument("--header", required=True)
    parser.add_argument("--note", action="append", default=[], help="comment line after the header")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        offsets = {name: (float(late), float(early)) for name, late, early in arguments.offset}
    except ValueError:
        print(f"{PREFIX}: ERROR: an offset is not a number: {arguments.offset}")
        return 2
    if not offsets:
        print(f"{PREFIX}: ERROR: no clock offset is given")
        return 2
    try:
        model, shifted = compose(read(arguments.derated), read(arguments.nominal), offsets,
                                 *arguments.derates, arguments.check)
    except ModelError as error:
        print(f"{PREFIX}: ERROR: {error}")
        return 2
    lines = [f"/* {arguments.header} */"] + [f"/* {note} */" for note in arguments.note]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n" + model)
    for name, count in shifted.items():
        late, early = offsets[name]
        print(f"{PREFIX}: {name}: {count} check and clock-to-output groups take the offsets "
              f"{late:.2f} ps late and {early:.2f} ps early")
    print(f"{PREFIX}: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
