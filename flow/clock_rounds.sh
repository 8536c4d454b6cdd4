#!/usr/bin/env bash
# Clock slew rounds after the trunk reroute rounds. Each round extracts
# its source database, sizes the drivers of clock tree nets over the
# target (flow/clock_resize.tcl) and routes their nets again; the trunk
# reroute rounds (flow/trunk_rounds.sh, in a folder of their own) then
# take any new trunk wire off M2 to M4. Stops when a round finds nothing
# over the target or nothing to size, or after the last round, and
# copies the last database to 5_2_clock.odb, which extraction and the
# SLVT stage read. A round whose route leaves markers, or whose trunks
# fail the clock layer check after the trunk rounds, is dropped, and the
# rounds stop on the database before it. So is a round after which hold
# at the start of the next session (a last one tests hold only) lies
# more than 0.5 ps below the first round's start.
# usage: clock_rounds.sh BUILD THREADS
set -euo pipefail

build=$1
threads=$2
rounds=${CLOCK_ROUNDS:-2}
mkdir -p "$build/logs" "$build/reports"
rm -rf "$build"/reports/5_2_clock_* "$build"/clock_round* "$build"/clock_trunks_round*

openroad_session() {
    ULTX_BUILD=$build openroad -no_init -threads "$threads" -exit "$@"
}

source_db=$build/5_2_trunks.odb
previous_db=""
floor=""
for round in $(seq 1 $((rounds + 1))); do
    spef=$build/clock_round$round.spef
    ULTX_EXTRACT_DB=$source_db ULTX_EXTRACT_SPEF=$spef \
        openroad_session flow/extract.tcl > "$build/logs/5_2_clock_extract_round$round.log" 2>&1
    # the session after the last round only tests hold
    extra=()
    [ -n "$floor" ] && extra+=("ULTX_CLOCK_HOLD_FLOOR=$floor")
    [ "$round" -gt "$rounds" ] && extra+=("ULTX_CLOCK_CHECK_ONLY=1")
    sized_db=$build/clock_round$round.odb
    done_round=0
    for attempt in 1 2 3; do
        log=$build/logs/5_2_clock_round${round}_$attempt.log
        if ( for setting in "${extra[@]}"; do export "${setting?}"; done
             ULTX_CLOCK_ROUND=$round ULTX_CLOCK_DB=$source_db ULTX_CLOCK_SPEF=$spef ULTX_CLOCK_OUT=$sized_db \
                 openroad_session flow/clock_resize.tcl ) 2>&1 | tee "$log"; then
            done_round=1
            break
        fi
        grep -q "DRT-1231" "$log" || exit 1
    done
    [ "$done_round" = 1 ] || { echo "clock rounds: round $round failed in three attempts"; exit 1; }
    status=$(cat "$build/reports/5_2_clock_round$round.status")
    echo "clock rounds: round $round: $status"
    if [ "$round" = 1 ]; then
        floor=$(awk '{ printf "%.3f", $1 - 0.5 }' "$build/reports/5_2_clock_round1.hold")
    fi
    case $status in
        clean|stuck|checked) break ;;
        hold)
            echo "clock rounds: round $((round - 1)) lowered hold; keeping $(basename "$previous_db")"
            source_db=$previous_db
            break ;;
        "sized "*" markers 0") ;;
        "sized "*)
            echo "clock rounds: round $round left router markers; keeping $(basename "$source_db")"
            break ;;
        *) echo "clock rounds: unknown status '$status'"; exit 1 ;;
    esac

    # The trunk rounds on the changed database, with the pins that earlier
    # routes found without an access point
    trunks=$build/clock_trunks_round$round
    mkdir -p "$trunks/reports"
    cp "$sized_db" "$trunks/5_2_fixed.odb"
    for listed in "$build/reports/5_2_fixed_access.txt" "$build"/reports/5_2_clock_access_round*.txt; do
        if [ -f "$listed" ]; then
            cat "$listed" >> "$trunks/reports/5_2_fixed_access.txt"
        fi
    done
    flow/trunk_rounds.sh "$trunks" "$threads" 2>&1 | tee "$build/logs/5_2_clock_trunks_round$round.log"
    for listed in "$trunks"/reports/5_2_trunks_access_round*.txt; do
        if [ -f "$listed" ]; then
            cp "$listed" "$build/reports/5_2_clock_access_round${round}_$(basename "$listed")"
        fi
    done
    last_check=$(ls "$trunks"/reports/5_2_trunks_check_round*.txt | sort -V | tail -n 1)
    verdict=$(grep -E '^(PASS|FAIL) clock_layers:' "$last_check" || true)
    echo "clock rounds: round $round: after the trunk rounds, $verdict"
    if [ "${verdict%% *}" != PASS ]; then
        echo "clock rounds: round $round: the trunks fail the clock layer check; keeping $(basename "$source_db")"
        break
    fi
    previous_db=$source_db
    source_db=$trunks/5_2_trunks.odb
done
cp "$source_db" "$build/5_2_clock.odb"
