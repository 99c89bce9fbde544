#!/usr/bin/env python3
"""Reads a corrected timing model's reference lines, or holds its port timing to its writer's table."""
import argparse
import re
import sys

PREFIX = "read_views_bounds"
WRITER = "flow/timing_model.tcl"
COLUMNS = ["interface", "direction", "clock", "mean_arrival_ps", "reference_late_ps", "reference_early_ps",
           "setup_slack_ps", "setup_port", "hold_slack_ps", "hold_port"]
CLOCK_COLUMNS = ["mean_arrival_ps", "reference_late_ps", "reference_early_ps"]
RESULT_COLUMNS = ["interface", "direction", "clock", "check", "slack_ps", "port"]
# A model may read a port group at most this much better than the flat timing, or this much worse.
ABOVE_PS = 5.0
BELOW_PS = 15.0


class ReadError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ReadError(f"{where}: '{text}' is not a number") from None


def rows(path, columns, header_comment):
    """The file's rows as dicts. A first comment line is required when header_comment is set."""
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}") from None
    if lines and lines[-1] == "":
        lines.pop()
    skipped = 0
    if header_comment:
        if not lines or not lines[0].startswith("# ") or WRITER not in lines[0]:
            raise ReadError(f"{path}:1: the header does not name {WRITER}")
        skipped = 1
    else:
        while skipped < len(lines) and lines[skipped].startswith("#"):
            skipped += 1
    lines = lines[skipped:]
    if not lines or lines[0].split("\t") != columns:
        raise ReadError(f"{path}: the column line is not '{' '.join(columns)}'")
    found = []
    for line_number, line in enumerate(lines[1:], start=skipped + 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise ReadError(f"{path}:{line_number}: cannot parse '{line}'")
        found.append(dict(zip(columns, fields), line=f"{path}:{line_number}"))
    if not found:
        raise ReadError(f"{path} has no rows")
    return found


def flat_table(path):
    table = {}
    clocks = {}
    for row in rows(path, COLUMNS, True):
        key = (row["interface"], row["direction"])
        if key in table:
            raise ReadError(f"{row['line']}: {key[0]} {key[1]} is listed twice")
        if row["direction"] not in ("input", "output"):
            raise ReadError(f"{row['line']}: direction '{row['direction']}' is neither input nor output")
        for column in CLOCK_COLUMNS + ["setup_slack_ps", "hold_slack_ps"]:
            row[column] = number(row[column], row["line"])
        arrivals = tuple(row[column] for column in CLOCK_COLUMNS)
        known = clocks.setdefault(row["clock"], arrivals)
        if known != arrivals:
            raise ReadError(f"{row['line']}: clock {row['clock']} has two sets of arrivals, {known} and {arrivals} ps")
        mean, late, early = arrivals
        if not early <= mean <= late:
            raise ReadError(f"{row['line']}: clock {row['clock']}'s mean arrival {mean} ps is not between the "
                            f"reference register's early {early} and late {late} ps")
        table[key] = row
    return table, clocks


def model_derates(path):
    """The derates that the model's own note asks a parent to read it with."""
    try:
        with open(path) as handle:
            head = [handle.readline() for _ in range(2)]
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}") from None
    if WRITER not in head[0]:
        raise ReadError(f"{path}:1: the header does not name {WRITER}")
    match = re.search(r"cell and net derates of ([0-9.]+) early and ([0-9.]+) late", head[1])
    if not match:
        raise ReadError(f"{path}:2: the note gives no cell and net derates")
    return match.group(1), match.group(2)


def reference(arguments):
    """Each clock's reference arrivals, late for the max budgets and early for the min ones, and
    the derates, as budget lines for the reader."""
    _, clocks = flat_table(arguments.table)
    early, late = model_derates(arguments.liberty)
    for clock, (mean, reference_late, reference_early) in clocks.items():
        print(f"reference {clock} {reference_late:g} {reference_early:g} {mean:g}")
    print(f"derate {early} {late}")


def check(arguments):
    table, _ = flat_table(arguments.table)
    results = rows(arguments.model, RESULT_COLUMNS, False)
    label = {"input": "in", "output": "out"}
    faults = []
    read = set()
    print(f"{PREFIX}: {arguments.corner} {arguments.check}, model against the flat timing of {arguments.table}")
    print(f"{PREFIX}: {'interface':<11} {'clock':<5} {'flat ps':>8} {'model ps':>9} {'difference':>11}")
    for result in results:
        key = (result["interface"], result["direction"])
        name = f"{key[0]} {label.get(key[1], key[1])}"
        if result["check"] != arguments.check:
            raise ReadError(f"{result['line']}: a {result['check']} result, not {arguments.check}")
        if key not in table:
            raise ReadError(f"{result['line']}: {name} has no row in {arguments.table}")
        if key in read:
            raise ReadError(f"{result['line']}: {name} is read twice")
        read.add(key)
        flat = table[key][f"{arguments.check}_slack_ps"]
        model = number(result["slack_ps"], result["line"])
        if result["clock"] != table[key]["clock"]:
            raise ReadError(f"{result['line']}: {name} is timed against {result['clock']}, the table has "
                            f"{table[key]['clock']}")
        difference = model - flat
        verdict = ""
        if difference > ABOVE_PS:
            verdict = f"more than {ABOVE_PS:g} ps above the flat timing"
        elif difference < -BELOW_PS:
            verdict = f"more than {BELOW_PS:g} ps below the flat timing"
        elif model < 0 <= flat:
            verdict = "negative where the flat timing meets the budget"
        print(f"{PREFIX}: {name:<11} {result['clock']:<5} {flat:8.2f} {model:9.2f} {difference:+11.2f}"
              f"{'  ' + verdict if verdict else ''}")
        if verdict:
            faults.append(f"{name} {verdict}")
    missing = [f"{key[0]} {label[key[1]]}" for key in table if key not in read]
    if missing:
        raise ReadError(f"the parent read no port of {', '.join(missing)}")
    if faults:
        print(f"{PREFIX}: FAIL: {arguments.corner} {arguments.check}: {'; '.join(faults)}")
        return 1
    print(f"{PREFIX}: PASS: {arguments.corner} {arguments.check}, every interface within +{ABOVE_PS:g} and "
          f"-{BELOW_PS:g} ps of the flat timing")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("reference", help="each clock's reference arrivals and the derates, for the reader")
    first.add_argument("--table", required=True, help="the writer's flat port timing of the corner")
    first.add_argument("--liberty", required=True, help="the corner's model")
    second = commands.add_parser("check", help="the model's slack per interface against the flat slack")
    second.add_argument("--table", required=True, help="the writer's flat port timing of the corner")
    second.add_argument("--model", required=True, help="the parent's worst slack per interface")
    second.add_argument("--corner", required=True)
    second.add_argument("--check", choices=["setup", "hold"], required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "reference":
            reference(arguments)
            return 0
        return check(arguments)
    except ReadError as error:
        print(f"{PREFIX}: ERROR: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
