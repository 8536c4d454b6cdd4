#!/usr/bin/env bash
# Clock gates during idle time: every run of the top-level bench on the RTL, with a gate monitor bound in
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$root/build/sims/gate_idle}
python=${PYTHON:-python3}
mkdir -p "$work"
cd "$root"

# Build
sources=$("$python" -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        --top-module ultx_tb -Mdir "$work/obj" $sources tb/models/asap7_cells.v tb/models/fakeram*.v \
        tb/ultx_tb.sv tb/gate_monitor.sv > "$work/build.log" 2>&1; then
    echo "gate-idle: FAIL, the bench does not build (see $work/build.log)"
    exit 1
fi

# Runs, each with the plusargs that sign-off gives it
status=0
while read -r plusargs; do
    name=${plusargs//+/}
    name=${name// /,}
    log="$work/run.$name.log"
    set +e
    timeout 300 "$work/obj/Vultx_tb" $plusargs +period_ns=0.943 > "$log" 2>&1
    set -e
    watched=$(sed -n 's/^gate monitor: \([0-9]*\) idle core cycles watched$/\1/p' "$log")
    if grep -q '^BENCH FAIL' "$log" || ! grep -q '^BENCH PASS' "$log" || [ -z "$watched" ] || [ "$watched" -eq 0 ]; then
        echo "gate-idle: FAIL $name: $(grep -m1 -B1 '^BENCH FAIL' "$log" | head -1)"
        status=1
    else
        echo "gate-idle: pass $name, $watched idle core cycles watched"
    fi
done < <("$python" -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')

if [ "$status" -ne 0 ]; then
    echo "gate-idle: FAIL"
    exit 1
fi
echo "gate-idle: PASS"
