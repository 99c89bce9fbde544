#!/usr/bin/env bash
# Scan shift check of a stitched netlist, run as tools/run_scan_shift.sh NETLIST CHAINS_TSV [CHAIN_REPORT]
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "SCAN-SHIFT FAIL: $*"
    exit 1
}

[ $# -ge 2 ] && [ $# -le 3 ] || fail "usage: $0 NETLIST CHAINS_TSV [CHAIN_REPORT]"
netlist=$1
chains_tsv=$2
chain_report=${3:-}
[ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
[ -s "$chains_tsv" ] || fail "chain file $chains_tsv is missing or empty"
if [ -n "$chain_report" ]; then
    [ -s "$chain_report" ] || fail "chain report $chain_report is missing or empty"
fi

setting() {
    MAKEFLAGS= make --no-print-directory -s -f tools/sim.mk "sim-print-$1"
}
sim=$(setting SIM_FOUR_STATE)
gate_options=$(setting SIM_GATE_OPTIONS)
seed=$(setting SIM_SEED)
time_limit=$(setting SIM_TIMEOUT)
top=$(setting SCAN_SHIFT_TOP)
files=$(setting SCAN_SHIFT_FILES)
work=$(setting SIMCHECK_DIR)/scan_shift
for file in $files; do
    [ -f "$file" ] || fail "$file is missing"
done

rm -rf "$work"
mkdir -p "$work"

# Netlist copy on RVT names
# The kit has simulation models for RVT cells only. LVT and SLVT cells have the same functions,
# so the copy renames them to their RVT twins.
sed -E 's/^( *[A-Za-z0-9_]+)_ASAP7_75t_(L|SL) /\1_ASAP7_75t_R /' "$netlist" > "$work/netlist.v"

# Chain table and link check
# Each chain's length comes from the chain file and its inversions from the cells that the
# netlist puts at the listed instances. Every link is also traced through buffers and inverters,
# because a shift cannot tell two swapped flops of one chain apart. A broken link (exit 3) still
# lets the simulation run, so that both results are seen.
link_status=0
python3 - "$netlist" "$chains_tsv" "$chain_report" "$work/chains.txt" <<'EOF' || link_status=$?
import re
import sys
from collections import defaultdict

netlist_path, tsv_path, report_path, table_path = sys.argv[1:]
problems = []

chains = defaultdict(list)
with open(tsv_path) as tsv:
    header = tsv.readline().rstrip("\n")
    if header != "chain\tposition\tinstance":
        sys.exit(f"{tsv_path}: unexpected header {header!r}")
    for number, line in enumerate(tsv, start=2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit() or not fields[2]:
            sys.exit(f"{tsv_path}:{number}: cannot parse {line!r}")
        chain, position = int(fields[0]), int(fields[1])
        if position != len(chains[chain]):
            sys.exit(f"{tsv_path}:{number}: chain {chain} position {position} out of order")
        chains[chain].append(fields[2])
if sorted(chains) != list(range(16)):
    sys.exit(f"{tsv_path}: chains {sorted(chains)}, expected 0 to 15")

cells = {}
pins = {}
loads = defaultdict(list)
text = open(netlist_path).read()
statement = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
for match in statement.finditer(text):
    cell, name, body = match.groups()
    if cell in ("module", "input", "output", "wire", "inout", "assign"):
        continue
    name = name[1:] if name.startswith("\\") else name
    cells[name] = cell
    pins[name] = dict(connection.findall(body))
    for pin, net in pins[name].items():
        if pin not in ("Q", "QN", "Y", "CON", "SN", "H", "L", "GCLK"):
            loads[net].append((name, pin))

# An assign joins two nets as a buffer would
for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M):
    name = f"assign {target}"
    cells[name] = "BUF_assign"
    pins[name] = {"A": source, "Y": target}
    loads[source].append((name, "A"))

def reached(net, inverters=0, depth=0, found=None):
    # Nets and SI pins reached from net through buffers and inverters, with the inverters passed
    found = defaultdict(set) if found is None else found
    found[("net", net)].add(inverters)
    if depth < 16:
        for name, pin in loads[net]:
            if pin == "SI":
                found[("SI", name)].add(inverters)
            elif pin == "A" and re.match(r"(BUF|INV|CKINVDC|HB[0-9])", cells[name]):
                # Repair may put a clock inverter (CKINVDC) or a hold buffer (HB) into a link.
                step = 1 if re.match(r"(INV|CKINVDC)", cells[name]) else 0
                reached(pins[name].get("Y", ""), inverters + step, depth + 1, found)
    return found

report = {}
if report_path:
    with open(report_path) as lines:
        lines.readline()
        for line in lines:
            fields = line.split()
            if len(fields) < 4 or not fields[0].isdigit():
                sys.exit(f"{report_path}: cannot parse {line!r}")
            report[int(fields[0])] = (int(fields[2]), int(fields[3]))
    if sorted(report) != list(range(16)):
        sys.exit(f"{report_path}: chains {sorted(report)}, expected 0 to 15")

odd_links = 0
with open(table_path, "w") as table:
    for chain in range(16):
        inversions = 0
        previous = f"scan_in[{chain}]"
        for position, name in enumerate(chains[chain]):
            cell = cells.get(name)
            if cell is None:
                sys.exit(f"chain {chain} position {position}: {name} is not in the netlist")
            flop_pins = pins[name]
            if "SI" not in flop_pins:
                sys.exit(f"chain {chain} position {position}: {name} ({cell}) has no SI pin")
            if "QN" in flop_pins and "Q" not in flop_pins:
                inversions += 1
            elif "Q" not in flop_pins:
                sys.exit(f"chain {chain} position {position}: {name} ({cell}) has no Q or QN pin")
            parities = {count % 2 for count in reached(previous)[("SI", name)]}
            if not parities:
                problems.append(f"chain {chain} position {position}: SI of {name} is not fed from {previous}")
            elif parities == {1}:
                odd_links += 1
            previous = flop_pins.get("QN", flop_pins.get("Q"))
        parities = {count % 2 for count in reached(previous)[("net", f"scan_out[{chain}]")]}
        if not parities:
            problems.append(f"chain {chain}: scan_out[{chain}] is not fed from the last flop")
        elif parities == {1}:
            odd_links += 1
        length = len(chains[chain])
        if report and report[chain] != (length, inversions):
            problems.append(f"chain {chain}: report gives {report[chain]}, chain file and netlist give "
                            f"({length}, {inversions})")
        table.write(f"{chain} {length} {inversions}\n")

print(f"link check: {sum(len(c) + 1 for c in chains.values())} links traced, {odd_links} through an odd number of inverters")
for problem in problems[:20]:
    print(problem)
if problems:
    print(f"link check: {len(problems)} problems")
    sys.exit(3)
EOF
[ "$link_status" -eq 0 ] || [ "$link_status" -eq 3 ] || fail "chain table: cannot build it"

# Simulation
{
    printf '%s\n' $files
    echo "$work/netlist.v"
} > "$work/files.f"
start=$(date +%s)
status=0
timeout "$time_limit" $sim -f "$work/files.f" --top "$top" --seed "$seed" $gate_options \
    +chains="$work/chains.txt" > "$work/sim.log" 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))
tail -n 60 "$work/sim.log"
echo "scan shift simulation: ${elapsed} s, exit ${status}"

[ "$link_status" -eq 0 ] || fail "link check (see above)"
[ "$status" -ne 124 ] || fail "simulation timed out after ${time_limit} s"
[ "$status" -eq 0 ] || fail "simulation exited with ${status} (log $work/sim.log)"
grep -q '^SCAN-SHIFT PASS' "$work/sim.log" || fail "no pass line in $work/sim.log"
! grep -q 'SCAN-SHIFT FAIL' "$work/sim.log" || fail "fail line in $work/sim.log"
echo "SCAN-SHIFT PASS"
