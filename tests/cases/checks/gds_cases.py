#!/usr/bin/env python3
"""Writes the withdrawn-macro check's GDS cases into OUT: clean.gds, clean_wide.gds,
withdrawn_reference.gds, withdrawn_cell.gds and truncated.gds. Each is a top cell pme over a
leaf cell with one box."""

import os
import struct
import sys


def record(kind, datatype, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, datatype) + payload


def text(kind, value):
    data = value.encode("ascii")
    if len(data) % 2:
        data += b"\0"
    return record(kind, 0x06, data)


def library(leaf, referenced, end=True):
    stamp = struct.pack(">12h", *([0] * 12))
    units = bytes.fromhex("3E4189374BC6A7F0") + bytes.fromhex("3944B82FA09B5A54")
    data = record(0x00, 0x02, struct.pack(">h", 600))
    data += record(0x01, 0x02, stamp) + text(0x02, "cases") + record(0x03, 0x05, units)
    data += record(0x05, 0x02, stamp) + text(0x06, leaf)
    data += record(0x08, 0x00) + record(0x0D, 0x02, struct.pack(">h", 1)) + record(0x0E, 0x02, struct.pack(">h", 0))
    data += record(0x10, 0x03, struct.pack(">10i", 0, 0, 100, 0, 100, 100, 0, 100, 0, 0)) + record(0x11, 0x00)
    data += record(0x07, 0x00)
    data += record(0x05, 0x02, stamp) + text(0x06, "pme")
    data += record(0x0A, 0x00) + text(0x12, referenced) + record(0x10, 0x03, struct.pack(">2i", 0, 0)) + record(0x11, 0x00)
    data += record(0x07, 0x00)
    if end:
        data += record(0x04, 0x00)
    return data


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    cases = {
        "clean.gds": library("fakeram_256x64", "fakeram_256x64"),
        "withdrawn_reference.gds": library("fakeram_256x64", "fakeram_256x128"),
        "withdrawn_cell.gds": library("fakeram_256x128", "fakeram_256x64"),
        "truncated.gds": library("fakeram_256x64", "fakeram_256x64", end=False),
        "clean_wide.gds": library("fakeram7_256x256", "fakeram7_256x256"),
    }
    for name, data in cases.items():
        with open(os.path.join(out, name), "wb") as handle:
            handle.write(data)


if __name__ == "__main__":
    main()
