#!/usr/bin/env bash
# Rounds of the slew ECO (flow/slew_resize.tcl), each in an openroad
# session of its own, with an extraction of the round's database between
# rounds, so that each round judges the wires the last one routed. Stops
# when a round finds no pin over the limit ("clean"), when no driver over
# it could be sized ("stuck"), or after the last round; 5_5_resize.odb is
# then the last round's database. A round that stops on pins without an
# access point (DRT-1231) is tried again in a fresh session, which routes
# their nets again as well, three attempts at most.
# A round whose inputs (its source database and parasitics, the scripts,
# the thread count and the tools) have the content they had when it last
# finished keeps its database, status and extraction, so that a run
# stopped in this stage goes on from its last finished round; like the
# stages' stamps, this never looks at file dates.
# usage: resize_rounds.sh BUILD THREADS
set -euo pipefail

build=$1
threads=$2
rounds=4
openroad_session() {
    ULTX_BUILD=$build openroad -no_init -threads "$threads" -exit "$@"
}

round_stamp() {
    {
        printf 'round %s threads %s\n' "$1" "$threads"
        openroad -version
        sha256sum "$2" "$3" flow/slew_resize.tcl flow/resize_common.tcl flow/extract.tcl flow/settings.tcl flow/liberty.tcl \
            flow/constraints.tcl flow/ultx.sdc | cut -d' ' -f1
        # the pins without an access point that the fix stage and the
        # earlier rounds listed, whose nets each round routes again
        local listed
        for listed in "$build/reports/5_2_fixed_access.txt" "$build"/reports/5_2_trunks_access_round*.txt \
            $(seq -f "$build/reports/5_5_resize_access_round%g.txt" 1 $(($1 - 1))); do
            if [ -f "$listed" ]; then sha256sum < "$listed"; else echo "no $(basename "$listed")"; fi
        done
    } | sha256sum | cut -d' ' -f1
}

mkdir -p "$build/logs" "$build/reports"
source_db=$build/5_4_vt.odb
source_spef=$build/route.spef
for round in $(seq 1 $rounds); do
    target_db=$build/resize_round$round.odb
    stamp_file=$build/resize_round$round.hash
    stamp=$(round_stamp "$round" "$source_db" "$source_spef")
    status_file=$build/reports/5_5_resize_round$round.status
    if [ -f "$stamp_file" ] && [ "$(cat "$stamp_file")" = "$stamp" ] && [ -f "$target_db" ] && [ -f "$status_file" ]; then
        status=$(cat "$status_file")
        case $status in
            clean|stuck)
                echo "resize rounds: round $round: inputs unchanged, keeping $target_db ($status)"
                break ;;
        esac
        if [ "$round" = "$rounds" ]; then
            echo "resize rounds: round $round: inputs unchanged, keeping $target_db ($status)"
            continue
        fi
        if [ -f "$build/resize_round$round.spef" ]; then
            echo "resize rounds: round $round: inputs unchanged, keeping $target_db ($status)"
            source_db=$target_db
            source_spef=$build/resize_round$round.spef
            continue
        fi
    fi
    # This round and every later one are made again
    for later in $(seq "$round" $rounds); do
        rm -f "$build/resize_round$later.hash" "$build/resize_round$later.odb" "$build/resize_round$later.spef" \
            "$build/reports/5_5_resize_round$later.status" "$build/reports/5_5_resize_access_round$later.txt"
    done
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
    status=$(cat "$status_file")
    echo "resize rounds: round $round: $status"
    case $status in
        clean|stuck|sized*) ;;
        *) echo "resize rounds: unknown status '$status'"; exit 1 ;;
    esac
    if [ "$round" -lt "$rounds" ]; then
        case $status in
            clean|stuck) ;;
            *)
                ULTX_EXTRACT_DB=$target_db ULTX_EXTRACT_SPEF=$build/resize_round$round.spef \
                    openroad_session flow/extract.tcl 2>&1 | tee "$build/logs/5_5_resize_extract_round$round.log"
                ;;
        esac
    fi
    echo "$stamp" > "$stamp_file"
    case $status in
        clean|stuck) break ;;
    esac
    if [ "$round" -lt "$rounds" ]; then
        source_db=$target_db
        source_spef=$build/resize_round$round.spef
    fi
done
cp "$target_db" "$build/5_5_resize.odb"
