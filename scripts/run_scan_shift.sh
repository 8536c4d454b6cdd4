#!/usr/bin/env bash
# Scan shift simulation of a stitched netlist in Icarus
set -euo pipefail

netlist=${1:?usage: run_scan_shift.sh NETLIST [WORK_DIR] [SEED]}
root=$(cd "$(dirname "$0")/.." && pwd)
work=${2:-$root/build/sims/scan_shift/$(basename "$netlist" .v)}
seed=${3:-1}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

if [ ! -s "$netlist" ]; then
    echo "scan-shift: FAIL, no netlist $netlist"
    exit 1
fi
mkdir -p "$work"

# Chains traced from the netlist
if ! python3 "$root/scripts/scan_chains.py" "$netlist" --models "$kit" "$root"/tb/models/fakeram*.v \
        --chains 20 --memories 9 --json "$work/chains.json" --bench "$work/scan_chains.vh" \
        | tee "$work/chains.log"; then
    echo "scan-shift: FAIL, the chains of $netlist do not trace"
    exit 1
fi

# Kit models under every Vt suffix
# Flop and latch outputs get 10 ps, because a flop behind a clock gate or a
# tree buffer sees its edge some delta cycles late and could take its
# neighbour's new value.
cells=$work/asap7_cells.v
for vt in R L SL; do
    for file in "$kit"/asap7sc7p5t_{SEQ,AO,INVBUF,OA,SIMPLE}_RVT_*.v "$kit"/empty.v; do
        awk -v vt="$vt" -v keep=$([ "$vt" = R ] && [[ $file == *SEQ* ]] && echo 1 || echo 0) '
            /^primitive/ { primitive = 1 }
            primitive { if (keep) print; if (/^endprimitive/) primitive = 0; next }
            { gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" vt); sub(/^\tbuf \(Q/, "\tbuf #0.01 (Q"); print }
        ' "$file"
    done
done > "$cells"

# Compile and run
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb -I "$work" \
    "$root/tb/scan_shift_tb.sv" "$netlist" "$root"/tb/models/fakeram*.v "$cells" \
    2> >(grep -v -e 'Timing checks are not supported' -e 'ifnone with an edge' >&2)

set +e
vvp -n "$work/scan_shift.vvp" +seed="$seed" | tee "$work/scan_shift.log"
status=${PIPESTATUS[0]}
set -e

if [ "$status" -ne 0 ] || ! grep -q '^scan-shift: PASS' "$work/scan_shift.log"; then
    echo "scan-shift: FAIL on $netlist"
    exit 1
fi
echo "scan-shift: PASS on $netlist"
