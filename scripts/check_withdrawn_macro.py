#!/usr/bin/env python3
"""Fails if a netlist, DEF or GDS holds a withdrawn macro (fakeram_256x128 unless named) in any form."""

import gzip
import re
import struct
import sys

from design_files import Check, CheckError

WITHDRAWN = "fakeram_256x128"
USAGE = "usage: check_withdrawn_macro.py [--macro NAME]... FILE... (netlists, DEFs or GDS files)"

# GDS record types
HEADER = 0x00
ENDLIB = 0x04
STRNAME = 0x06
SNAME = 0x12


def opener(path):
    return gzip.open if path.endswith(".gz") else open


def kind_of(path):
    name = path[:-3] if path.endswith(".gz") else path
    for suffix, kind in ((".v", "netlist"), (".sv", "netlist"), (".def", "DEF"), (".gds", "GDS"), (".gds2", "GDS")):
        if name.endswith(suffix):
            return kind
    raise CheckError(f"{path} is not a netlist (.v), DEF (.def) or GDS (.gds)")


def read_lines(path):
    try:
        with opener(path)(path, "rt", encoding="utf-8") as handle:
            return handle.read().splitlines()
    except (OSError, UnicodeDecodeError, EOFError) as error:
        raise CheckError(f"cannot read {path}: {error}")


def mentions(withdrawn):
    return [(name, re.compile(re.escape(name), re.IGNORECASE)) for name in withdrawn]


def netlist_findings(path, withdrawn):
    lines = read_lines(path)
    if not any(re.match(r"\s*module\s", line) for line in lines):
        raise CheckError(f"{path} defines no module, so it is no netlist")
    findings = []
    patterns = mentions(withdrawn)
    for number, line in enumerate(lines, 1):
        for name, mention in patterns:
            if not mention.search(line):
                continue
            if re.match(r"\s*module\s+\\?" + name, line, re.IGNORECASE):
                what = "module definition"
            elif re.match(r"\s*\\?" + name + r"\s+\S+\s*\(", line, re.IGNORECASE):
                what = "instance"
            else:
                what = "mention"
            findings.append((name, f"{path}:{number}: {what}: {line.strip()[:100]}"))
    return findings


def def_findings(path, withdrawn):
    lines = read_lines(path)
    if not any(line.startswith("DESIGN ") for line in lines) or not any(line.startswith("END DESIGN") for line in lines):
        raise CheckError(f"{path} has no DESIGN or no END DESIGN, so it is no whole DEF")
    findings = []
    patterns = mentions(withdrawn)
    section = None
    for number, line in enumerate(lines, 1):
        head = line.split(" ", 1)[0]
        if head in {"COMPONENTS", "NETS", "SPECIALNETS", "PINS", "BLOCKAGES", "VIAS"}:
            section = head
        elif head == "END":
            section = None
        for name, mention in patterns:
            if mention.search(line):
                what = "component" if section == "COMPONENTS" else "mention"
                findings.append((name, f"{path}:{number}: {what}: {line.strip()[:100]}"))
    return findings


def gds_findings(path, withdrawn):
    findings = []
    patterns = mentions(withdrawn)
    try:
        with opener(path)(path, "rb") as handle:
            first = True
            ended = False
            while True:
                head = handle.read(4)
                if not head:
                    break
                if len(head) < 4:
                    raise CheckError(f"{path} ends inside a record header")
                length, record, datatype = struct.unpack(">HBB", head)
                if length < 4:
                    raise CheckError(f"{path} has a record of length {length}, so it is no GDS")
                body = handle.read(length - 4)
                if len(body) < length - 4:
                    raise CheckError(f"{path} ends inside a record")
                if first and record != HEADER:
                    raise CheckError(f"{path} does not start with a GDS header")
                first = False
                if record in (STRNAME, SNAME):
                    cell = body.rstrip(b"\0").decode("ascii", errors="replace")
                    for name, mention in patterns:
                        if mention.search(cell):
                            what = "cell" if record == STRNAME else "reference"
                            findings.append((name, f"{path}: {what} {cell}"))
                if record == ENDLIB:
                    ended = True
                    break
    except (OSError, EOFError, gzip.BadGzipFile) as error:
        raise CheckError(f"cannot read {path}: {error}")
    if first:
        raise CheckError(f"{path} is empty")
    if not ended:
        raise CheckError(f"{path} has no ENDLIB record, so it is cut short")
    return findings


def arguments(words):
    macros = []
    paths = []
    while words:
        word = words.pop(0)
        if word == "--macro":
            if not words or not re.fullmatch(r"\w+", words[0]):
                raise CheckError(USAGE)
            macros.append(words.pop(0))
        elif word.startswith("-"):
            raise CheckError(USAGE)
        else:
            paths.append(word)
    if not paths:
        raise CheckError(USAGE)
    return macros or [WITHDRAWN], paths


def main(check):
    macros, paths = arguments(sys.argv[1:])
    readers = {"netlist": netlist_findings, "DEF": def_findings, "GDS": gds_findings}
    kinds = []
    for path in paths:
        kind = kind_of(path)
        kinds.append(kind)
        for name, finding in readers[kind](path, macros):
            check.violation(f"{name} found, {finding}")
    check.finish(f"no {' or '.join(macros)} in {len(paths)} file(s) ({', '.join(sorted(set(kinds)))})")


if __name__ == "__main__":
    Check("check_withdrawn_macro").run(main)
