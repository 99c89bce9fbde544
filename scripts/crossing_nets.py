#!/usr/bin/env python3
"""Nets of a placed DEF that cross a vertical line, grouped by the registers and macros they join."""

import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--x", type=float, required=True, help="the line, in um")
    parser.add_argument("--top", type=int, default=12, help="groups to list")
    args = parser.parse_args()

    text = open(args.def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units or "\nCOMPONENTS" not in text or "\nNETS" not in text:
        sys.exit(f"crossing_nets: ERROR: {args.def_path} has no units, components or nets")
    dbu = int(units.group(1))

    def section(name):
        return text[text.index("\n" + name):text.index("END " + name)]

    places = {}
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", section("COMPONENTS")):
        places[match.group(1)] = int(match.group(3)) / dbu
    pins = {}
    for match in re.finditer(r"- (\S+) \+ NET.*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section("PINS"), re.S):
        pins[match.group(1)] = int(match.group(2)) / dbu

    groups = collections.Counter()
    for block in section("NETS").split(";"):
        xs = []
        names = set()
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", block):
            if inst == "PIN":
                if pin in pins:
                    xs.append(pins[pin])
                    names.add("port " + re.sub(r"\[.*", "", pin))
            elif inst in places:
                xs.append(places[inst])
                name = inst.replace("\\", "")
                register = re.match(r"(u_coder\.u_\w+|u_\w+\.\w+)", name)
                if register:
                    names.add(re.sub(r"\[.*", "", register.group(1)))
        if xs and min(xs) < args.x < max(xs):
            groups[" + ".join(sorted(names)) if len(names) <= 4 else "clock, reset and other wide nets"] += 1
    for name, count in groups.most_common(args.top):
        print(f"{count:6d}  {name or 'combinational cells only'}")
    print(f"{sum(groups.values()):6d}  nets cross x = {args.x} um")


if __name__ == "__main__":
    main()
