#!/usr/bin/env bash
# Test of flow/resize_rounds.sh's resume rule, with a stand-in for openroad
# that copies databases instead of sizing and routing. Checks that a run
# stopped in a round goes on from that round, that a second call makes
# nothing again, and that a changed SLVT database makes every round again.
# usage: tests/flow/resize_rounds_test.sh   (from the repository's root)
set -euo pipefail

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/bin" "$work/build/reports"
cat > "$work/bin/openroad" <<'STUB'
#!/usr/bin/env bash
if [ "$1" = -version ]; then echo stand-in; exit 0; fi
script=${@: -1}
echo "$script ${ULTX_RESIZE_ROUND:-}" >> "$STUB_CALLS"
case $script in
    flow/slew_resize.tcl)
        [ "${STUB_FAIL_ROUND:-0}" = "$ULTX_RESIZE_ROUND" ] && exit 1
        { cat "$ULTX_RESIZE_DB"; echo "round $ULTX_RESIZE_ROUND on $(basename "$ULTX_RESIZE_SPEF")"; } > "$ULTX_RESIZE_OUT"
        echo "$STUB_STATUSES" | cut -d, -f"$ULTX_RESIZE_ROUND" > "$ULTX_BUILD/reports/5_5_resize_round$ULTX_RESIZE_ROUND.status" ;;
    flow/extract.tcl)
        { echo "parasitics of"; cat "$ULTX_EXTRACT_DB"; } > "$ULTX_EXTRACT_SPEF" ;;
    *) exit 2 ;;
esac
STUB
chmod +x "$work/bin/openroad"
echo "slvt 1" > "$work/build/5_4_vt.odb"
echo "route" > "$work/build/route.spef"
export STUB_CALLS=$work/calls STUB_STATUSES="sized 6,sized 4,sized 1,sized 2"

failures=0
rounds() {
    rm -f "$STUB_CALLS"; touch "$STUB_CALLS"
    PATH=$work/bin:$PATH flow/resize_rounds.sh "$work/build" 12 > "$work/log" 2>&1
}
expect() {
    local what=$1 want=$2 got
    got=$(grep -c slew_resize "$STUB_CALLS" || true)
    if [ "$got" = "$want" ]; then
        echo "pass: $what ($got rounds run)"
    else
        echo "FAIL: $what: $got rounds run, expected $want"
        failures=$((failures + 1))
    fi
}

STUB_FAIL_ROUND=3 rounds && { echo "FAIL: a stopped round must fail the stage"; failures=$((failures + 1)); }
expect "stopped in round 3" 3
rounds
expect "goes on from round 3" 2
grep -q "round 1 on route.spef" "$work/build/5_5_resize.odb" && grep -q "round 4 on resize_round3.spef" "$work/build/5_5_resize.odb" \
    || { echo "FAIL: the last database does not carry all four rounds"; failures=$((failures + 1)); }
rounds
expect "second call" 0
echo "slvt 2" > "$work/build/5_4_vt.odb"
STUB_STATUSES="sized 6,clean,x,x" rounds
expect "changed SLVT database, clean in round 2" 2
[ ! -f "$work/build/resize_round3.odb" ] || { echo "FAIL: round 3 of the old run was left"; failures=$((failures + 1)); }
STUB_STATUSES="sized 6,clean,x,x" rounds
expect "second call after a clean round" 0

[ "$failures" = 0 ] && echo "resize rounds: all pass" || { echo "resize rounds: $failures failures"; exit 1; }
