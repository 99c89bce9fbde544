#!/usr/bin/env bash
# Status crossing probe, run as tools/run_status_probe.sh [--bench] [--period NS] WORK_DIR BENCH.sv FILE.v ...
# BENCH.sv is a copy's patched testbench and the files are that copy's RTL, with any macro model
# that it needs beyond the shared ones. The probe wraps the testbench, which runs fabric_reset and
# then status_crossing. With --bench the testbench runs alone as the top, for its own port checks.
# WORK_DIR/failures.txt lists the run's error messages. STATUS_PROBE_TIMEOUT sets the time limit in seconds.
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "STATUS PROBE FAIL: $*"
    exit 1
}

mode=probe
period=0.943
while [ "$#" -gt 0 ]; do
    case "$1" in
        --bench) mode=bench; shift ;;
        --period) [ "$#" -ge 2 ] || fail "--period needs a value"; period=$2; shift 2 ;;
        *) break ;;
    esac
done
[ "$#" -ge 3 ] || fail "usage: tools/run_status_probe.sh [--bench] [--period NS] WORK_DIR BENCH.sv FILE.v ..."
[[ "$period" =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "clk period '$period' is not a number of ns"
work=$1
bench=$2
shift 2

setting() {
    MAKEFLAGS= make --no-print-directory -s -f tools/sim.mk "sim-print-$1"
}
sim=$(setting SIM_FOUR_STATE)
seed=$(setting SIM_SEED)
models="$(setting SIM_MACRO_MODELS) $(setting SIM_ICG_MODEL)"
time_limit=${STATUS_PROBE_TIMEOUT:-600}
runs="+test=fabric_reset +then=status_crossing"

if [ "$mode" = probe ]; then
    top=pme_status_probe_tb
    probe=tests/status_probe_tb.sv
    pass_line='^STATUS PROBE PASS'
else
    top=pme_tb
    probe=
    pass_line='^BENCH PASS'
fi

rm -rf "$work"
mkdir -p "$work"

list=()
for file in $models "$@" "$bench" $probe; do
    [ -f "$file" ] || fail "$file is missing"
    list+=("$file")
done
grep -q '^module pme_tb\b' "$bench" || fail "$bench defines no pme_tb"
grep -q '"status_crossing"' "$bench" || fail "$bench has no status_crossing run"
printf '%s\n' "${list[@]}" > "$work/files.f"

log=$work/sim.log
start=$(date +%s)
status=0
timeout "$time_limit" $sim -f "$work/files.f" --top "$top" --seed "$seed" $runs "+period_ns=$period" > "$log" 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))
grep -v '^\s*$' "$log" | grep -v '^\s*Time: ' | tail -n 30 | cut -c1-400 || true
echo "status $mode simulation, clk period $period ns: ${elapsed} s, exit ${status}"

# Every error message of the run, without the simulator's prefix, for the self-tests
sed -n 's/^ERROR: [^ ]*: //p' "$log" > "$work/failures.txt"

[ "$status" -ne 124 ] || fail "simulation timed out after ${time_limit} s"
! grep -q 'STATUS PROBE FAIL' "$log" || fail "fail line in $log"
! grep -q 'BENCH FAIL' "$log" || fail "the testbench failed (log $log)"
[ "$status" -eq 0 ] || fail "simulation exited with ${status} (log $log)"
grep -q '^BENCH PASS' "$log" || fail "no BENCH PASS in $log"
grep -q "$pass_line" "$log" || fail "no pass line in $log"
echo "STATUS PROBE PASS"
