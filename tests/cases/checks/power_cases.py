#!/usr/bin/env python3
"""Writes the parasitics and activity of power_groups.def into OUT: layout.spef, activity.saif (every
pin, in the scope bench/dut) and ports_only.saif (the ports alone)."""

import os
import sys

PORTS = {"clk": "I", "en": "I", "d_in": "I", "q_a": "O", "q_b": "O"}
# net: driver, loads, toggles in the 100 cycles of the run
NETS = {
    "clk": ("clk", ["clkbuf_0_clk:A"], 200),
    "clk_root": ("clkbuf_0_clk:Y", ["u_gate.u_icg:CLK", "u_core.fa:CLK", "u_ram.u_macro:clk"], 200),
    "gated": ("u_gate.u_icg:GCLK", ["u_core.fb:CLK"], 50),
    "en": ("en", ["u_gate.u_icg:ENA"], 10),
    "d_in": ("d_in", ["u_core.fa:D"], 40),
    "held": ("u_core.fa:QN", ["_001_:A", "hold1:A"], 20),
    "flipped": ("_001_:Y", ["u_core.fb:D"], 20),
    "q_a": ("hold1:Y", ["q_a"], 20),
    "q_b": ("u_core.fb:QN", ["q_b"], 10),
}
PERIOD_PS = 943
DURATION_PS = 100 * PERIOD_PS


def spef():
    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "pme"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""', '*VERSION ""',
             '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :",
             "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "",
             "*PORTS"]
    lines += [f"{name} {direction}" for name, direction in PORTS.items()]
    for net, (driver, loads, _) in NETS.items():
        nodes = [driver] + loads
        lines += ["", f"*D_NET {net} {0.001 * len(nodes):.3f}", "*CONN"]
        for node in nodes:
            if ":" in node:
                lines.append(f"*I {node} {'O' if node == driver else 'I'}")
            else:
                lines.append(f"*P {node} {PORTS[node]}")
        lines.append("*CAP")
        lines += [f"{index} {node} 0.001" for index, node in enumerate(nodes, start=1)]
        lines.append("*RES")
        lines += [f"{index} {driver} {load} 20.0" for index, load in enumerate(loads, start=1)]
        lines.append("*END")
    return "\n".join(lines) + "\n"


def toggles(count):
    high = DURATION_PS // 2
    return f"(T0 {DURATION_PS - high}) (T1 {high}) (TX 0) (TC {count})"


def saif(with_cells):
    pins = {}
    for net, (driver, loads, count) in NETS.items():
        for node in [driver] + loads:
            pins[node] = count
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )", "(TIMESCALE 1ps)",
             f"(DURATION {DURATION_PS})", " (INSTANCE bench", "  (INSTANCE dut", "   (NET"]
    lines += [f"    ({port} {toggles(pins[port])})" for port in PORTS]
    lines.append("   )")
    if with_cells:
        cells = sorted({node.split(":")[0] for node in pins if ":" in node})
        for cell in cells:
            lines += [f"   (INSTANCE {cell}", "    (NET"]
            lines += [f"     ({node.split(':')[1]} {toggles(count)})" for node, count in pins.items()
                      if node.startswith(cell + ":")]
            lines += ["    )", "   )"]
    lines += ["  )", " )", ")"]
    return "\n".join(lines) + "\n"


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "layout.spef"), "w") as file:
        file.write(spef())
    with open(os.path.join(out, "activity.saif"), "w") as file:
        file.write(saif(True))
    with open(os.path.join(out, "ports_only.saif"), "w") as file:
        file.write(saif(False))


if __name__ == "__main__":
    main()
