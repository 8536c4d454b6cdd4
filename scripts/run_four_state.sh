#!/usr/bin/env bash
# Four-state reset simulation of a gate netlist in Icarus
set -euo pipefail

netlist=${1:?usage: run_four_state.sh NETLIST [WORK_DIR]}
root=$(cd "$(dirname "$0")/.." && pwd)
work=${2:-$root/build/sims/four_state/$(basename "$netlist" .v)}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

if [ ! -s "$netlist" ]; then
    echo "four-state: FAIL, no netlist $netlist"
    exit 1
fi
mkdir -p "$work"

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
iverilog -g2005 -o "$work/four_state.vvp" -s four_state_tb \
    "$root/tb/four_state_tb.v" "$netlist" "$root"/tb/models/fakeram*.v "$cells" \
    2> >(grep -v -e 'Timing checks are not supported' -e 'ifnone with an edge' >&2)

set +e
vvp -n "$work/four_state.vvp" | tee "$work/four_state.log"
status=${PIPESTATUS[0]}
set -e

if [ "$status" -ne 0 ] || ! grep -q '^four-state: PASS' "$work/four_state.log"; then
    echo "four-state: FAIL on $netlist"
    exit 1
fi
echo "four-state: PASS on $netlist"
