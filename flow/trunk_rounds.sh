#!/usr/bin/env bash
# Clock trunk reroute rounds on the detailed route (after its marker fix).
# Each round runs the project's clock layer check on the round's source
# database; the trunks it fails lose their wires and are routed again
# among the finished wires, which are held, with M2 to M4 closed to them
# outside their pins' via stacks (flow/trunk_reroute.tcl). Where that
# route leaves markers, the router runs once more with every net free
# (flow/trunk_repair.tcl). Stops when the check passes or after the last
# round (whose database is checked once more, for the record), and copies the last database to 5_2_trunks.odb, which extraction
# and the SLVT stage read. A round that stops on pins without an access
# point (DRT-1231) is tried again in a fresh session that routes their
# nets again as well, three attempts at most. A round that leaves router
# markers is dropped, and the rounds stop on the database before it. A check that cannot run, or
# a report line the round cannot read, stops the stage.
# usage: trunk_rounds.sh BUILD THREADS
set -euo pipefail

build=$1
threads=$2
rounds=${TRUNK_ROUNDS:-3}
mkdir -p "$build/logs" "$build/reports"
rm -f "$build"/reports/5_2_trunks_* "$build"/trunks_round*.odb

source_db=$build/5_2_fixed.odb
for round in $(seq 1 $((rounds + 1))); do
    report=$build/reports/5_2_trunks_check_round$round.txt
    nets=$build/reports/5_2_trunks_nets_round$round.txt
    status=0
    ULTX_LAYOUT=$source_db ULTX_REPORT=$report openroad -no_init -exit scripts/check_clock_layers.tcl \
        > "$build/logs/5_2_trunks_check_round$round.log" 2>&1 || status=$?
    verdict=$(grep -E '^(PASS|FAIL) clock_layers:' "$report" || true)
    if [ -z "$verdict" ]; then
        echo "trunk rounds: round $round: the clock layer check wrote no verdict (exit $status)"
        exit 1
    fi
    echo "trunk rounds: round $round: $verdict"
    if [ "${verdict%% *}" = PASS ]; then
        [ "$status" = 0 ] || { echo "trunk rounds: PASS with exit $status"; exit 1; }
        break
    fi
    # the check after the last round only reports
    [ "$round" -le "$rounds" ] || break
    # Rows of the check's table: net, driver, nine layers and the count
    # of pieces off M5 to M7, or net, driver and "unrouted"
    awk '
        /^net / { table = 1; next }
        /^total / { table = 0 }
        table && NF == 12 && $12 ~ /^[0-9]+$/ { if ($12 > 0) print $1; next }
        table && NF == 3 && $3 == "unrouted" { print $1; next }
        table { print "unread: " $0 > "/dev/stderr"; bad = 1 }
        END { exit bad }
    ' "$report" > "$nets"
    count=$(wc -l < "$nets")
    expected=$(sed -nE 's/.* ([0-9]+) unrouted, ([0-9]+) with wire off.*/\1 \2/p' "$report" | awk '{print $1 + $2}')
    if [ "$count" != "$expected" ]; then
        echo "trunk rounds: round $round: $count nets read from the table, the verdict counts $expected"
        exit 1
    fi
    target_db=$build/trunks_round$round.odb
    done_round=0
    for attempt in 1 2 3; do
        log=$build/logs/5_2_trunks_round${round}_$attempt.log
        if ULTX_BUILD=$build ULTX_TRUNKS_ROUND=$round ULTX_TRUNKS_DB=$source_db ULTX_TRUNKS_NETS=$nets \
            ULTX_TRUNKS_OUT=$target_db openroad -no_init -threads "$threads" -exit flow/trunk_reroute.tcl 2>&1 | tee "$log"; then
            done_round=1
            break
        fi
        grep -q "DRT-1231" "$log" || exit 1
    done
    [ "$done_round" = 1 ] || { echo "trunk rounds: round $round failed in three attempts"; exit 1; }
    markers=$(cat "$build/reports/5_2_trunks_round$round.status")
    if [ "$markers" != 0 ]; then
        # the held route's markers: the router once more, every net free
        echo "trunk rounds: round $round: the held route left $markers markers; repair route"
        done_repair=0
        for attempt in 1 2 3; do
            log=$build/logs/5_2_trunks_repair_round${round}_$attempt.log
            if ULTX_BUILD=$build ULTX_TRUNKS_ROUND=$round ULTX_TRUNKS_OUT=$target_db \
                openroad -no_init -threads "$threads" -exit flow/trunk_repair.tcl 2>&1 | tee "$log"; then
                done_repair=1
                break
            fi
            grep -q "DRT-1231" "$log" || exit 1
        done
        [ "$done_repair" = 1 ] || { echo "trunk rounds: round $round: repair route failed in three attempts"; exit 1; }
        markers=$(cat "$build/reports/5_2_trunks_round$round.status")
    fi
    if [ "$markers" != 0 ]; then
        # a round that leaves router markers is dropped
        echo "trunk rounds: round $round left $markers markers; keeping $(basename "$source_db")"
        break
    fi
    source_db=$target_db
done
cp "$source_db" "$build/5_2_trunks.odb"
