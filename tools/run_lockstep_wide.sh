#!/usr/bin/env bash
# Lockstep simulation of the wide-word derivative, run as
# tools/run_lockstep_wide.sh WORK_DIR REFERENCE_RTL_DIR DERIVATIVE_RTL.v ... MODEL.v ...
# The bench and settings are tools/run_lockstep.sh's, with LOCKSTEP_DERIVATIVE defined. The files
# after the reference folder include the 256x256 line-store model.
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "LOCKSTEP FAIL: $*"
    exit 1
}

[ "$#" -ge 3 ] || fail "usage: tools/run_lockstep_wide.sh WORK_DIR REFERENCE_RTL_DIR DERIVATIVE_RTL.v ... MODEL.v ..."
work=$1
reference=$2
shift 2

setting() {
    MAKEFLAGS= make --no-print-directory -s -f tools/sim.mk "sim-print-$1"
}
sim=$(setting SIM_FOUR_STATE)
seeds=$(setting LOCKSTEP_SEEDS)
time_limit=$(setting LOCKSTEP_TIMEOUT)
top=$(setting LOCKSTEP_TOP)
files=$(setting LOCKSTEP_FILES)

rm -rf "$work"
mkdir -p "$work"

[ -d "$reference" ] || fail "reference folder $reference is missing"
list=()
for file in $files "$reference"/*.v "$@"; do
    [ -f "$file" ] || fail "$file is missing"
    list+=("$file")
done
grep -q '^module reference_pme\b' "$reference"/pme.v || fail "$reference/pme.v defines no reference_pme"
printf '%s\n' "${list[@]}" | grep -q '/fakeram7_256x256\.v$' || fail "no model of fakeram7_256x256 among the files"
printf '%s\n' "${list[@]}" > "$work/files.f"
[ -n "$seeds" ] || fail "no seeds in LOCKSTEP_SEEDS"

for seed in $seeds; do
    log=$work/sim_seed$seed.log
    start=$(date +%s)
    status=0
    timeout "$time_limit" $sim -D LOCKSTEP_DERIVATIVE -f "$work/files.f" --top "$top" --seed "$seed" > "$log" 2>&1 || status=$?
    elapsed=$(( $(date +%s) - start ))
    grep -v '^\s*$' "$log" | tail -n 30
    echo "lockstep simulation, seed $seed: ${elapsed} s, exit ${status}"

    [ "$status" -ne 124 ] || fail "seed $seed: simulation timed out after ${time_limit} s"
    ! grep -q 'LOCKSTEP FAIL' "$log" || fail "seed $seed: fail line in $log"
    [ "$status" -eq 0 ] || fail "seed $seed: simulation exited with ${status} (log $log)"
    grep -q '^LOCKSTEP PASS' "$log" || fail "seed $seed: no pass line in $log"
done
echo "LOCKSTEP PASS"
