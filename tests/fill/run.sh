#!/bin/bash
# usage: tests/fill/run.sh [--db FINAL.odb] [--gds FINAL.gds] [--out DIR] [--report SIGNOFF/report.json]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

fail() {
    echo "FILL TIMING FAIL: $*"
    exit 1
}

build=${BUILD:-build}
export BUILD=$build
db=$build/final/clary_bdm.odb
gds=$build/final/clary_bdm.gds
out=$build/fill_timing
report=""
while [ $# -gt 0 ]; do
    [ $# -ge 2 ] || fail "$1 needs a value"
    case "$1" in
        --db) db=$2 ;;
        --gds) gds=$2 ;;
        --out) out=$2 ;;
        --report) report=$2 ;;
        *) fail "unknown argument $1" ;;
    esac
    shift 2
done
for tool in openroad klayout python3; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${PLATFORM_DIR:-}" ] || fail "PLATFORM_DIR is not set"
for file in "$db" "$gds" ${report:+"$report"}; do
    [ -f "$file" ] || fail "missing file $file"
done
db=$(realpath "$db")
gds=$(realpath "$gds")
rm -rf "$out"
mkdir -p "$out" || fail "cannot create $out"
out=$(realpath "$out")
threads=${THREADS:-8}
start=$(date +%s)

# metal fill of the GDS, one box a line
klayout -b -r flow/fill_shapes.py -rd gds="$gds" -rd boxes="$out/fill_boxes.txt" > "$out/fill_shapes.log" 2>&1 \
    || fail "no fill boxes, see $out/fill_shapes.log"

# nominal extraction without and with the fill, then each corner's copy with the sign-off's capacitance scale
for run in plain fill; do
    boxes=""
    [ $run = fill ] && boxes=$out/fill_boxes.txt
    FILL_DB=$db FILL_BOXES=$boxes FILL_SPEF=$out/${run}_nominal.spef THREADS=$(( threads / 2 > 0 ? threads / 2 : 1 )) \
        openroad -no_init -exit tests/fill/extract.tcl > "$out/extract_$run.log" 2>&1 &
done
status=0
for job in $(jobs -p); do
    wait "$job" || status=1
done
[ $status -eq 0 ] || fail "an extraction stopped, see $out/extract_*.log"
for run in plain fill; do
    [ "$(grep -m1 '^\*C_UNIT' "$out/${run}_nominal.spef")" = "*C_UNIT 1 PF" ] \
        || fail "the $run extraction does not state its capacitance in pF"
    for corner in slow:1.12 fast:0.88; do
        sed "0,/^\*C_UNIT 1 PF$/s//*C_UNIT ${corner#*:} PF/" "$out/${run}_nominal.spef" > "$out/${run}_${corner%:*}.spef"
    done
done

# every endpoint, setup at the slow corner and hold at the fast corner, a session for each mode, corner and run
sessions=()
for mode in func shift bist extest; do
    for corner in slow fast; do
        for run in plain fill; do
            sessions+=("$mode $corner $run")
        done
    done
done
running=0
for session in "${sessions[@]}"; do
    read -r mode corner run <<< "$session"
    name=${mode}_${corner}_$run
    FILL_DB=$db FILL_SPEF=$out/${run}_$corner.spef FILL_MODE=$mode FILL_CORNER=$corner FILL_TABLE=$out/$name.txt \
        FILL_PATH=$out/${name}_path.txt THREADS=1 openroad -no_init -threads 1 -exit tests/fill/endpoints.tcl \
        > "$out/$name.log" 2>&1 &
    running=$((running + 1))
    if [ $running -ge "$threads" ]; then
        wait -n || status=1
        running=$((running - 1))
    fi
done
while [ $running -gt 0 ]; do
    wait -n || status=1
    running=$((running - 1))
done
[ $status -eq 0 ] || fail "a timing session stopped, see the logs in $out"

python3 tests/fill/summary.py --out "$out" --db "$db" --gds "$gds" ${report:+--report "$report"}
status=$?
echo "fill timing $(( $(date +%s) - start )) s"
exit $status
