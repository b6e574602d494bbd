#!/bin/bash
# usage: tests/tester/run.sh (--db FILE.odb | --netlist FILE.v) --synth FILE.v [--out DIR] [--seed N]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

fail() {
    echo "TESTER FAIL: $*"
    exit 1
}

db=""
netlist=""
synth=""
out=${BUILD:-build}/tester
seed=1
while [ $# -gt 0 ]; do
    case "$1" in
        --db) [ $# -ge 2 ] || fail "--db needs a file"; db=$2; shift 2 ;;
        --netlist) [ $# -ge 2 ] || fail "--netlist needs a file"; netlist=$2; shift 2 ;;
        --synth) [ $# -ge 2 ] || fail "--synth needs a file"; synth=$2; shift 2 ;;
        --out) [ $# -ge 2 ] || fail "--out needs a folder"; out=$2; shift 2 ;;
        --seed) [ $# -ge 2 ] || fail "--seed needs a number"; seed=$2; shift 2 ;;
        *) fail "unknown argument $1" ;;
    esac
done
[ -n "$db" ] && [ -n "$netlist" ] && fail "give either --db or --netlist"
[ -z "$db" ] && [ -z "$netlist" ] && fail "give --db or --netlist"
[ -n "$synth" ] || fail "give --synth, the synthesized netlist"
[ -f "$synth" ] || fail "missing netlist $synth"
for tool in iverilog vvp python3; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
mkdir -p "$out/sim" || fail "cannot create $out"
start=$(date +%s)

# netlist from the database
if [ -n "$db" ]; then
    [ -f "$db" ] || fail "missing database $db"
    command -v openroad >/dev/null || fail "missing tool openroad"
    platform=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/ihp-sg13g2}
    [ -d "$platform" ] || fail "missing platform $platform, set FLOW_HOME or PLATFORM_DIR"
    netlist=$out/sim/clary_bdm.v
    rm -f "$netlist"
    BUILD=$out/sim/flow PLATFORM_DIR=$platform \
        THREADS=${THREADS:-3} SDC_FILE=${SDC_FILE:-constraints/clary_bdm_func.sdc} \
        SCAN_DB=$db SCAN_NETLIST=$netlist \
        openroad -no_init -exit tests/scan/write_netlist.tcl > "$out/sim/write_netlist.log" 2>&1
    [ -s "$netlist" ] || fail "no netlist from $db, see $out/sim/write_netlist.log"
fi
[ -f "$netlist" ] || fail "missing netlist $netlist"

# chains, TAP vectors, flush vectors and the capture load
rm -f "$out"/*.vec "$out"/*.txt "$out"/*.svh
python3 tests/tester/write_tester.py vectors --netlist "$netlist" --synth "$synth" --out "$out" --seed "$seed" \
    || fail "write_tester.py stopped"

# the capture on the synthesized netlist, after the same TAP sequence
rm -f "$out/sim/synth_capture.txt"
tests/tester/play.sh --netlist "$synth" --out "$out/sim/synth" --include "$out" \
    --capture "$out/sim/synth_capture.txt" "capture=$out/tap_scan.vec" || fail "no capture from $synth"
python3 tests/tester/write_tester.py capture --out "$out" --captured "$out/sim/synth_capture.txt" --seed "$seed" \
    || fail "write_tester.py capture stopped"

grep -v '^#' "$out/capture_match.txt" | head -n 3
echo "written: $(ls "$out"/*.vec "$out"/scan_chains.txt | xargs -n 1 basename | tr '\n' ' ')"

# every vector file on the routed netlist, with the flops behind any scan miss
tests/tester/play.sh --netlist "$netlist" --out "$out/sim/routed" "idcode=$out/tap_idcode.vec" \
    "boundary=$out/tap_boundary.vec" "mbist=$out/tap_mbist.vec" "flush=$out/tap_scan.vec,$out/scan_flush.vec" \
    "capture=$out/tap_scan.vec,$out/scan_capture.vec"
status=$?
python3 tests/tester/write_tester.py misses --out "$out" --log "$out/sim/routed/capture.log" | head -n 20
echo "run time $(( $(date +%s) - start )) s"
[ $status -eq 0 ] || fail "vectors do not pass on $netlist"
echo "TESTER PASS: vectors written to $out and passed on $netlist"
