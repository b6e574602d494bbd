#!/bin/bash
# usage: tests/chip/run.sh [--db FILE.odb] [--spef FILE]... [--doc FILE] [--insertion-max NS] [--gated-min PCT] [--utilization PCT]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

fail() {
    echo "CHIP FAIL: $*"
    exit 1
}

db=${BUILD:-build}/final/clary_bdm.odb
spefs=()
doc=doc/pinout.rst
while [ $# -gt 0 ]; do
    [ $# -ge 2 ] || fail "$1 needs a value"
    case "$1" in
        --db) db=$2 ;;
        --spef) spefs+=("$2") ;;
        --doc) doc=$2 ;;
        --insertion-max) export INSERTION_MAX_NS=$2 ;;
        --gated-min) export GATED_MIN_PCT=$2 ;;
        --utilization) export UTILIZATION_PCT=$2 ;;
        *) fail "unknown argument $1" ;;
    esac
    shift 2
done
[ ${#spefs[@]} -gt 0 ] || spefs=("${db%.*}.spef")

for tool in openroad python3; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
platform=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/ihp-sg13g2}
[ -d "$platform" ] || fail "missing platform $platform, set FLOW_HOME or PLATFORM_DIR"
[ -f "$db" ] || fail "missing database $db"

name=$(basename "$db")
out=${BUILD:-build}/chip/${name%.*}
rm -rf "$out"
mkdir -p "$out/reports" || fail "cannot create $out"
start=$(date +%s)

run() {
    local script=$1 log=${2:-$(basename "$1" .tcl)}
    BUILD=$out PLATFORM_DIR=$platform THREADS=${THREADS:-4} SDC_FILE=${SDC_FILE:-constraints/clary_bdm_func.sdc} \
        CHECK_DB=$db CHECK_SPEF=${spef:-${spefs[0]}} PINOUT_FILE=$out/pinout.rst \
        openroad -no_init -exit "$script" > "$out/$log.log" 2>&1
}

# the insertion on each extraction given, so that the slow corner's and the fill's parasitics are both held to the limit
clock_status=()
for index in "${!spefs[@]}"; do
    spef=${spefs[$index]}
    CLOCK_REPORT=$out/reports/check_clock_$index.txt run flow/check_clock.tcl check_clock_$index
    clock_status+=($?)
done
unset spef
run flow/check_chip.tcl
chip_status=$?
run flow/write_pinout.tcl && python3 tests/chip/check_pinout.py "$out/pinout.rst" --doc "$doc" \
    --report "$out/reports/check_pinout.txt" > "$out/check_pinout.log" 2>&1
pinout_status=$?

# a check passes only when its report was written and every one of its lines passed
verdicts=()
verdict() {
    local title=$1 status=$2 report=$3 log=$4
    shift 4
    local reasons=()
    if [ ! -s "$report" ]; then
        reasons+=("no report, $(grep -m 1 -E '^(Error|\[ERROR|FAIL|Traceback)' "$log" || echo "see $log")")
    else
        for item in "$@"; do
            line=$(grep -m 1 -E "^(pass|FAIL) +$item " "$report")
            if [ -z "$line" ]; then
                reasons+=("no line for $item")
            elif [[ "$line" == FAIL* ]]; then
                reasons+=("$(sed -E "s/^FAIL +$item +//" <<< "$line")")
            fi
        done
        if [ "$status" -ne 0 ] && ! grep -q '^FAIL' "$report"; then
            reasons+=("exit $status, see $log")
        fi
    fi
    if [ ${#reasons[@]} -gt 0 ]; then
        verdicts+=("FAIL $title: $(printf '%s | ' "${reasons[@]}" | sed 's/ | $//')")
    else
        verdicts+=("PASS $title: $(grep -m 1 -E "^pass +$1 " "$report" | sed -E "s/^pass +$1 +//")")
    fi
}

cat "$out"/reports/check_clock_*.txt "$out"/reports/check_chip.txt "$out"/reports/check_pinout.txt 2>/dev/null
echo
for index in "${!spefs[@]}"; do
    verdict "clock insertion, $(basename "${spefs[$index]}")" "${clock_status[$index]}" "$out/reports/check_clock_$index.txt" \
        "$out/check_clock_$index.log" insertion observer
done
verdict utilization $chip_status "$out/reports/check_chip.txt" "$out/check_chip.log" utilization "square core"
verdict "clock gates" $chip_status "$out/reports/check_chip.txt" "$out/check_chip.log" "clock gates"
log=$out/check_pinout.log
[ -s "$log" ] || log=$out/write_pinout.log
verdict pinout $pinout_status "$out/reports/check_pinout.txt" "$log" current numbering ports supplies order
echo "run time $(( $(date +%s) - start )) s"
failed=0
for line in "${verdicts[@]}"; do
    echo "$line"
    [[ "$line" == FAIL* ]] && failed=1
done
exit $failed
