#!/usr/bin/env python3
"""Clocks and port budgets of one mode from a sign-off configuration and the files it includes."""
import argparse
import fnmatch
import os
import sys
import tomllib


def load(path, seen):
    if path in seen:
        raise ValueError(f"{path} is included twice")
    seen.add(path)
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    clocks = list(data.get("timing", {}).get("clock", []))
    ports = list(data.get("timing", {}).get("port", []))
    included = data.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        more_clocks, more_ports = load(name, seen)
        clocks += more_clocks
        ports += more_ports
    return clocks, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config")
    parser.add_argument("--mode", default="func")
    arguments = parser.parse_args()

    try:
        clocks, ports = load(arguments.config, set())
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"read_views_budgets: ERROR: {error}", file=sys.stderr)
        return 2

    def in_mode(entry):
        return "modes" not in entry or arguments.mode in entry["modes"]

    def driver(name):
        for port in ports:
            if in_mode(port) and fnmatch.fnmatchcase(name, port["name"]) and "driver" in port:
                return port["driver"]
        return "-"

    lines = []
    for clock in clocks:
        if not in_mode(clock) or clock["name"] == "*":
            continue
        hold, setup = clock["uncertainty_ns"]
        lines.append(f"clock {clock['name']} {clock['period_ns'] * 1000:g} {setup * 1000:g} {hold * 1000:g} "
                     f"{driver(clock['name'])}")
    for port in ports:
        if not in_mode(port):
            continue
        for key, direction in (("input_ns", "input"), ("output_ns", "output")):
            if key in port:
                low, high = port[key]
                lines.append(f"port {port['name']} {direction} {low * 1000:g} {high * 1000:g} "
                             f"{port.get('driver', '-')} {port.get('load_ff', 0):g}")
    if not any(line.startswith("clock ") for line in lines) or not any(line.startswith("port ") for line in lines):
        print(f"read_views_budgets: ERROR: {arguments.config} gives no clock or no port budget "
              f"in mode {arguments.mode}", file=sys.stderr)
        return 2
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
