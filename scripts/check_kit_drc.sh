#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# check_kit_drc.sh  the kit's rule decks where sign-off leaves them out
# -----------------------------------------------------------------------------
#
# Usage: check_kit_drc.sh windows GDS TOPCELL WORKDIR
#        check_kit_drc.sh antenna GDS TOPCELL WORKDIR
#        check_kit_drc.sh deck-windows GDS TOPCELL WORKDIR   (GDS already a window)
#        check_kit_drc.sh topmetal GDS TOPCELL WORKDIR
#
# windows: cuts a window round each core supply pad (scripts/kit_windows.py)
#   and runs the kit's main deck (ihp-sg13g2.drc) and its maximal deck
#   (sg13g2_maximal.drc, which holds the slit rules Slt.*) on each. The
#   sign-off run leaves the maximal deck out on this design, so these
#   windows, where the core ring meets the pads through the widest top
#   metal of the chip, are where it is run.
# topmetal: runs the kit's main deck with its top metal tables only
#   (topmetal1, topvia2, topmetal2), recommended rules included, in flat
#   mode on a copy of the whole GDS that keeps only the five layers these
#   tables read (scripts/kit_layers.py), then the kit's TM2.bR as the kit
#   states it, over every pair of lines (scripts/tm2_wide_space.drc, since
#   the deck's own form of it passes two wide lines), and fails on every
#   finding of either. The windows above
#   hold only a short piece of the core ring, and list the recommended
#   rules without judging them, so a wide-line spacing rule such as TM2.bR
#   (5 um beside a line wider than 5 um over a run of more than 50 um) is
#   judged here, over the ring's whole length.
# antenna: runs a stricter copy of the kit's antenna deck on the whole GDS.
#   The kit's deck counts a diode or driver for a gate as soon as it lies on
#   the gate's net, whichever metal joins it; the copy counts it only from
#   the metal that joins it, and so sees the gates inside the SRAMs and pads
#   behind their pins. The copy is made at run time from the kit's deck by
#   the sed line below and is not kept. A cumulative metal ratio up to
#   ANTENNA_STAND (220, against the rule's 200) stands, since the copy's
#   count is above the kit's for a diode that joins on the same metal.
# Exits 1 on any failing finding, 2 when a tool, file or report is missing.

set -uo pipefail

mode=${1:-}
gds=${2:-}
topcell=${3:-}
work=${4:-}
threads=${KIT_DRC_THREADS:-4}
run_mode=deep
jobs=${KIT_DRC_JOBS:-4}
stand=${ANTENNA_STAND:-220}
here=$(cd "$(dirname "$0")" && pwd)
decks=${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc

if [ -z "$mode" ] || [ -z "$gds" ] || [ -z "$topcell" ] || [ -z "$work" ]; then
    echo "usage: check_kit_drc.sh windows|antenna|deck-windows|topmetal GDS TOPCELL WORKDIR" >&2
    exit 2
fi
for tool in klayout python3; do
    command -v "$tool" >/dev/null || { echo "FAIL: $tool is missing"; exit 2; }
done
for file in "$gds" "$decks/ihp-sg13g2.drc" "$decks/rule_decks/sg13g2_maximal.drc" "$decks/rule_decks/antenna.drc"; do
    [ -s "$file" ] || { echo "FAIL: $file is missing"; exit 2; }
done
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

# One deck on one layout; the report goes to an absolute path, since the
# decks put a relative one beside the input
run_deck() {
    local deck=$1 input=$2 cell=$3 report=$4
    shift 4
    klayout -b -r "$deck" -rd input="$input" -rd topcell="$cell" -rd report="$report" \
        -rd threads="$threads" -rd run_mode="$run_mode" "$@" > "${report%.lyrdb}.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] || [ ! -s "$report" ]; then
        echo "FAIL: $(basename "$deck") on $cell ended with status $status and no report (see ${report%.lyrdb}.log)"
        return 2
    fi
}
export -f run_deck
export threads run_mode

case $mode in
windows | deck-windows)
    # Flat, so that every finding has its place in the window
    run_mode=flat
    if [ "$mode" = windows ]; then
        klayout -b -r "$here/kit_windows.py" -rd input="$gds" -rd topcell="$topcell" \
            -rd outdir="$work/windows" > "$work/windows.log" 2>&1
        status=$?
        cat "$work/windows.log"
        if [ $status -ne 0 ] || grep -q '^FAIL' "$work/windows.log" || [ ! -s "$work/windows/windows.txt" ]; then
            echo "FAIL: the windows could not be cut"
            exit 2
        fi
    else
        mkdir -p "$work/windows"
        cp "$gds" "$work/windows/$topcell.gds"
        echo "$topcell" > "$work/windows/windows.txt"
    fi
    [ "$(wc -l < "$work/windows/windows.txt")" -ge 1 ] || { echo "FAIL: no window"; exit 2; }
    jobs_file="$work/jobs.txt"
    : > "$jobs_file"
    while read -r name rest; do
        echo "$decks/ihp-sg13g2.drc $work/windows/$name.gds $name $work/${name}_main.lyrdb" >> "$jobs_file"
        echo "$decks/rule_decks/sg13g2_maximal.drc $work/windows/$name.gds $name $work/${name}_maximal.lyrdb" >> "$jobs_file"
    done < "$work/windows/windows.txt"
    xargs -P "$jobs" -L 1 bash -c 'run_deck "$@"' _ < "$jobs_file"
    status=$?
    # A window's findings that the cut made, within KIT_DRC_CUT um (5) of
    # its edge, and the recommended rules' findings are listed and do not fail
    check=0
    while read -r name x1 y1 x2 y2; do
        if [ -n "$x1" ]; then
            python3 "$here/lyrdb_check.py" --window "$x1" "$y1" "$x2" "$y2" "${KIT_DRC_CUT:-5}" \
                "$work/${name}_main.lyrdb" "$work/${name}_maximal.lyrdb"
        else
            python3 "$here/lyrdb_check.py" "$work/${name}_main.lyrdb" "$work/${name}_maximal.lyrdb"
        fi
        result=$?
        [ $result -le $check ] || check=$result
    done < "$work/windows/windows.txt"
    [ $status -eq 0 ] || { echo "FAIL: a deck run failed"; exit 2; }
    if [ $check -eq 0 ]; then echo "PASS: every window"; else echo "FAIL: a window has failing findings"; fi
    exit $check
    ;;
topmetal)
    # The copy holds only the layers that the three tables read; any other
    # layer named in them fails the check, since the copy would leave it out
    tables="$decks/rule_decks/beol/5_22_topmetal1.drc $decks/rule_decks/beol/5_24_topvia2.drc $decks/rule_decks/beol/5_25_topmetal2.drc"
    for file in $tables; do
        [ -s "$file" ] || { echo "FAIL: $file is missing"; exit 2; }
    done
    used=$(grep -ohE '\b[a-z0-9]+_(drw|pin|res|filler|nofill|slit|text|mask)\b' $tables | sort -u | xargs)
    if [ "$used" != "edgeseal_drw ind_drw topmetal1_drw topmetal2_drw topvia2_drw" ]; then
        echo "FAIL: the top metal tables read layers '$used', not the five that the copy keeps"
        exit 2
    fi
    # IND 27/0, EdgeSeal 39/0, TopMetal1 126/0, TopVia2 133/0, TopMetal2 134/0
    klayout -b -r "$here/kit_layers.py" -rd input="$gds" -rd topcell="$topcell" \
        -rd output="$work/topmetal.gds" -rd layers="27/0 39/0 126/0 133/0 134/0" \
        -rd required="134/0" > "$work/layers.log" 2>&1
    status=$?
    cat "$work/layers.log"
    if [ $status -ne 0 ] || grep -q '^FAIL' "$work/layers.log" || [ ! -s "$work/topmetal.gds" ]; then
        echo "FAIL: the top metal layers could not be copied"
        exit 2
    fi
    run_mode=flat
    run_deck "$decks/ihp-sg13g2.drc" "$work/topmetal.gds" "$topcell" "$work/topmetal.lyrdb" \
        -rd tables="topmetal1 topvia2 topmetal2" -rd no_feol=true -rd no_beol=true || exit 2
    for table in 5.22 5.24 5.25; do
        grep -q "Starting $table" "$work/topmetal.log" \
            || { echo "FAIL: the deck did not run its table $table (see $work/topmetal.log)"; exit 2; }
    done
    grep -q 'Executing rule TM2.bR' "$work/topmetal.log" \
        || { echo "FAIL: the deck did not run TM2.bR (see $work/topmetal.log)"; exit 2; }
    klayout -b -r "$here/tm2_wide_space.drc" -rd input="$work/topmetal.gds" -rd topcell="$topcell" \
        -rd report="$work/tm2_wide_space.lyrdb" -rd rules="$decks/rule_decks/sg13g2_tech_default.json" \
        > "$work/tm2_wide_space.log" 2>&1
    status=$?
    grep -E '^TM2.bR:|findings$' "$work/tm2_wide_space.log"
    if [ $status -ne 0 ] || [ ! -s "$work/tm2_wide_space.lyrdb" ] || ! grep -q ' findings$' "$work/tm2_wide_space.log"; then
        echo "FAIL: tm2_wide_space.drc ended with status $status and no report (see $work/tm2_wide_space.log)"
        exit 2
    fi
    python3 "$here/lyrdb_check.py" "$work/topmetal.lyrdb" "$work/tm2_wide_space.lyrdb"
    exit $?
    ;;
antenna)
    sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
        -e "s|^ *script_dir = .*|script_dir = '$decks/rule_decks'|" "$decks/rule_decks/antenna.drc" > "$work/strict.drc"
    # The copy must differ from the kit's deck in exactly the three places
    changed=$(diff "$decks/rule_decks/antenna.drc" "$work/strict.drc" | grep -c '^>')
    if [ "$changed" -ne 4 ]; then
        echo "FAIL: the strict copy changed $changed lines of the kit's antenna deck, 4 expected"
        exit 2
    fi
    run_deck "$work/strict.drc" "$gds" "$topcell" "$work/antenna.lyrdb" || exit 2
    python3 "$here/lyrdb_check.py" --antenna "$stand" "$work/antenna.lyrdb"
    exit $?
    ;;
*)
    echo "usage: check_kit_drc.sh windows|antenna|deck-windows|topmetal GDS TOPCELL WORKDIR" >&2
    exit 2
    ;;
esac
