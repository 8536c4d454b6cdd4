#!/usr/bin/env bash
# Rounds of the slew ECO (flow/slew_resize.tcl), each in an openroad
# session of its own, with an extraction of the round's database between
# rounds, so that each round judges the wires the last one routed. Stops
# when a round finds no pin over the limit ("clean"), when no driver over
# it could be sized ("stuck"), or after the last round; 5_5_resize.odb is
# then the last round's database. A round that stops on pins without an
# access point (DRT-1231) is tried again in a fresh session, which routes
# their nets again as well, three attempts at most.
# usage: resize_rounds.sh BUILD THREADS
set -euo pipefail

build=$1
threads=$2
rounds=4
openroad_session() {
    ULTX_BUILD=$build openroad -no_init -threads "$threads" -exit "$@"
}

mkdir -p "$build/logs" "$build/reports"
rm -f "$build"/reports/5_5_resize_access_round*.txt "$build"/reports/5_5_resize_round*.status \
    "$build"/resize_round*.odb "$build"/resize_round*.spef
source_db=$build/5_4_vt.odb
source_spef=$build/route.spef
for round in $(seq 1 $rounds); do
    target_db=$build/resize_round$round.odb
    done_round=0
    for attempt in 1 2 3; do
        log=$build/logs/5_5_resize_round${round}_$attempt.log
        if ULTX_RESIZE_ROUND=$round ULTX_RESIZE_DB=$source_db ULTX_RESIZE_SPEF=$source_spef \
            ULTX_RESIZE_OUT=$target_db openroad_session flow/slew_resize.tcl 2>&1 | tee "$log"; then
            done_round=1
            break
        fi
        grep -q "DRT-1231" "$log" || exit 1
    done
    [ "$done_round" = 1 ] || { echo "resize rounds: round $round failed in three attempts"; exit 1; }
    status=$(cat "$build/reports/5_5_resize_round$round.status")
    echo "resize rounds: round $round: $status"
    case $status in
        clean|stuck) break ;;
        sized*) ;;
        *) echo "resize rounds: unknown status '$status'"; exit 1 ;;
    esac
    if [ "$round" -lt "$rounds" ]; then
        ULTX_EXTRACT_DB=$target_db ULTX_EXTRACT_SPEF=$build/resize_round$round.spef \
            openroad_session flow/extract.tcl 2>&1 | tee "$build/logs/5_5_resize_extract_round$round.log"
        source_db=$target_db
        source_spef=$build/resize_round$round.spef
    fi
done
cp "$target_db" "$build/5_5_resize.odb"
