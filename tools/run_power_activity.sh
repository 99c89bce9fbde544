#!/usr/bin/env bash
# Workload activity of a routed netlist as SAIF, run as tools/run_power_activity.sh NETLIST SAIF
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "POWER-ACTIVITY FAIL: $*"
    exit 1
}

[ $# -eq 2 ] || fail "usage: $0 NETLIST SAIF"
netlist=$1
saif=$2
[ -s "$netlist" ] || fail "netlist $netlist is missing or empty"

setting() {
    MAKEFLAGS= make --no-print-directory -s -f tools/sim.mk "sim-print-$1"
}
verilate=$(setting SIM_VERILATE)
seed=$(setting SIM_SEED)
time_limit=$(setting POWER_SIM_TIMEOUT)
top=$(setting POWER_ACTIVITY_TOP)
files=$(setting POWER_ACTIVITY_FILES)
work=$(setting SIMCHECK_DIR)/power_activity
for file in $files; do
    [ -f "$file" ] || fail "$file is missing"
done

# The bench's workload run and the first clock's period, as design.json gives them. The report
# takes the whole run in functional mode at the typical corner, so a sign-off configuration that
# names another run, window, mode or corner for its power stops it.
read -r period plusargs < <(python3 - <<'EOF'
import json
import tomllib
design = json.load(open("design.json"))
for config in (f"signoff/{design['top']}.toml", f"signoff/{design['top']}.limits.toml"):
    power = tomllib.load(open(config, "rb")).get("power", {})
    other = sorted(set(power) & {"workload", "from_ns", "to_ns", "mode", "corner"})
    if other:
        raise SystemExit(f"{config} sets [power] {', '.join(other)}, which this run does not follow")
runs = [run for run in design["bench"]["plusargs"] if "+test=workload" in run.split()]
if len(runs) != 1:
    raise SystemExit(f"design.json: {len(runs)} bench runs are named workload, expected 1")
print(design["clocks"][0]["period_ns"], runs[0])
EOF
) || fail "cannot take the workload run from design.json and the sign-off configuration"
[ -n "$plusargs" ] || fail "design.json gives no clock period or no workload run"

rm -rf "$work"
mkdir -p "$work"

# Netlist copy on RVT names
# The kit has simulation models for RVT cells only. LVT and SLVT cells have the same functions
# and pins, so the copy renames them to their RVT twins. Instance and net names are unchanged.
sed -E 's/^( *[A-Za-z0-9_]+)_ASAP7_75t_(L|SL) /\1_ASAP7_75t_R /' "$netlist" > "$work/netlist.v"

{
    printf '%s\n' $files
    echo "$work/netlist.v"
} > "$work/files.f"

# Build
start=$(date +%s)
status=0
$verilate --top-module "$top" --Mdir "$work/obj" -f "$work/files.f" > "$work/build.log" 2>&1 || status=$?
echo "activity build: $(( $(date +%s) - start )) s, exit ${status}"
[ "$status" -eq 0 ] || { tail -n 30 "$work/build.log"; fail "build exited with ${status} (log $work/build.log)"; }
[ -x "$work/obj/V$top" ] || fail "build left no binary $work/obj/V$top"

# Workload run
start=$(date +%s)
status=0
timeout "$time_limit" "$work/obj/V$top" +verilator+seed+"$seed" +verilator+rand+reset+2 \
    $plusargs +period_ns="$period" +saif="$work/activity.saif" > "$work/run.log" 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))
tail -n 20 "$work/run.log"
echo "workload run ($plusargs +period_ns=$period): ${elapsed} s, exit ${status}"

[ "$status" -ne 124 ] || fail "workload run timed out after ${time_limit} s"
[ "$status" -eq 0 ] || fail "workload run exited with ${status} (log $work/run.log)"
grep -q '^BENCH PASS' "$work/run.log" || fail "no pass line in $work/run.log"
! grep -q 'BENCH FAIL' "$work/run.log" || fail "fail line in $work/run.log"

# SAIF
[ -s "$work/activity.saif" ] || fail "the run wrote no SAIF"
grep -q '^(DURATION [1-9][0-9]*)' "$work/activity.saif" || fail "the SAIF gives no duration"
grep -q '(INSTANCE dut$' "$work/activity.saif" || fail "the SAIF holds no dut scope"
[ "$(tail -c 2 "$work/activity.saif" | head -c 1)" = ")" ] || fail "the SAIF ends early"
mkdir -p "$(dirname "$saif")"
mv "$work/activity.saif" "$saif"
echo "POWER-ACTIVITY PASS: $saif"
