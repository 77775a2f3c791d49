#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh  the kit deck checks fail on bad layouts and pass on good ones
# -----------------------------------------------------------------------------
#
# Usage: tests/kit_checks/run.sh [WORKDIR]
# Builds the small layouts of make_layouts.py and runs scripts/check_kit_drc.sh
# on each: the slit windows and the strict antenna deck must fail (exit 1)
# on wide_bad and antenna_bad and pass (exit 0) on wide_good and
# antenna_good, and the whole-layout top metal check must fail on ring_bad
# (TM2.bR) and pass on ring_good, and fail to run (exit 2) on antenna_good,
# which has no TopMetal2. Any other exit, a missing tool included, fails the test.

set -uo pipefail
cd "$(dirname "$0")/../.."
work=${1:-build/ci/kit_checks}
rm -rf "$work"
mkdir -p "$work"

python3 tests/kit_checks/make_layouts.py "$work/layouts" || { echo "FAIL: layouts not made"; exit 1; }

failed=0
expect() {
    local want=$1 mode=$2 name=$3
    KIT_DRC_THREADS=2 scripts/check_kit_drc.sh "$mode" "$work/layouts/$name.gds" "$name" "$work/$name" \
        > "$work/$name.log" 2>&1
    local got=$?
    if [ "$got" -eq "$want" ]; then
        echo "ok: $mode on $name exits $got"
    else
        echo "FAIL: $mode on $name exits $got, $want expected"
        tail -n 20 "$work/$name.log"
        failed=1
    fi
}

expect 1 deck-windows wide_bad
expect 0 deck-windows wide_good
expect 1 antenna antenna_bad
expect 0 antenna antenna_good
expect 1 topmetal ring_bad
expect 0 topmetal ring_good
expect 2 topmetal antenna_good
grep -q 'Slt.c.TM1' "$work/wide_bad.log" && grep -q 'Slt.c.TM2' "$work/wide_bad.log" \
    || { echo "FAIL: wide_bad does not fail on Slt.c.TM1 and Slt.c.TM2"; failed=1; }
grep -q 'Ant.b_Metal1 .* fails' "$work/antenna_bad.log" \
    || { echo "FAIL: antenna_bad does not fail on Ant.b_Metal1"; failed=1; }
grep -q 'TM2.bR .* fails' "$work/ring_bad.log" \
    || { echo "FAIL: ring_bad does not fail on TM2.bR"; failed=1; }
# Window mode: the plates lie well inside a window round them and fail;
# with a cut band that covers them, their findings count as made by the cut
python3 scripts/lyrdb_check.py --window -20 -20 60 120 5 "$work/wide_bad/wide_bad_maximal.lyrdb" \
    > "$work/window_inside.log" 2>&1
[ $? -eq 1 ] && echo "ok: window check fails on findings inside the window" \
    || { echo "FAIL: window check passes findings inside the window"; failed=1; }
python3 scripts/lyrdb_check.py --window 0 0 40 100 60 "$work/wide_bad/wide_bad_maximal.lyrdb" \
    > "$work/window_cut.log" 2>&1
[ $? -eq 0 ] && grep -q '2 made by the cut' "$work/window_cut.log" && echo "ok: window check counts findings at the cut" \
    || { echo "FAIL: window check does not count findings at the cut"; failed=1; }
exit $failed
