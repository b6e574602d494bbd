#!/bin/bash
# usage: tests/tester/play.sh --netlist FILE.v --out DIR [--include DIR --capture FILE] NAME=TAP.vec[,SCAN.vec] ...
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

fail() {
    echo "PLAY FAIL: $*"
    exit 1
}

netlist=""
out=""
include=""
capture=""
runs=()
while [ $# -gt 0 ]; do
    case "$1" in
        --netlist) [ $# -ge 2 ] || fail "--netlist needs a file"; netlist=$2; shift 2 ;;
        --out) [ $# -ge 2 ] || fail "--out needs a folder"; out=$2; shift 2 ;;
        --include) [ $# -ge 2 ] || fail "--include needs a folder"; include=$2; shift 2 ;;
        --capture) [ $# -ge 2 ] || fail "--capture needs a file"; capture=$2; shift 2 ;;
        *=*) runs+=("$1"); shift ;;
        *) fail "unknown argument $1" ;;
    esac
done
[ -f "$netlist" ] || fail "missing netlist $netlist"
[ -n "$out" ] || fail "give --out"
[ ${#runs[@]} -gt 0 ] || fail "no vector files given"
[ -n "$capture" ] && [ ! -f "$include/capture_deposit.svh" ] && fail "missing $include/capture_deposit.svh"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
mkdir -p "$out" || fail "cannot create $out"
start=$(date +%s)

# kit models, the cells copied with 0.1 ns on every flop output. With zero-delay outputs, a flop behind
# more clock buffers than its neighbour can take the neighbour's new value, since buffers add only delta cycles.
libs=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$libs/sg13g2_stdcell/verilog/sg13g2_stdcell.v
[ -f "$cells" ] || fail "missing file $cells"
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #0.1 (\2, /' "$cells" > "$out/sg13g2_stdcell_delayed.v"
grep -q 'buf #0.1 (Q, ' "$out/sg13g2_stdcell_delayed.v" || fail "no flop output found in $cells"

# for the capture without chains, every plain flop gets its own data and clock nets, which the bench forces
if [ -n "$capture" ]; then
    pattern='ihp_dff_r \(int_fwire_IQ, notifier, delayed_CLK, delayed_D,'
    grep -Eq "$pattern" "$out/sg13g2_stdcell_delayed.v" || fail "no plain flop found in $cells"
    sed -i -E "s/^(\s*)$pattern/\1wire deposit_clk = delayed_CLK;\n\1wire deposit_d = delayed_D;\n\1ihp_dff_r (int_fwire_IQ, notifier, deposit_clk, deposit_d,/" \
        "$out/sg13g2_stdcell_delayed.v"
fi
models=(
    "$libs/sg13g2_io/verilog/sg13g2_io.v"
    "$out/sg13g2_stdcell_delayed.v"
    "$libs/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$libs/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x16_c2_bm_bist.v"
    "$libs/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    tests/xcheck/bondpad_70x70.v
)
bench=tests/tester/clary_bdm_vectors_tb.sv
for file in "${models[@]}" "$bench"; do
    [ -f "$file" ] || fail "missing file $file"
done

options=(-g2012 -DFUNCTIONAL -s clary_bdm_vectors_tb)
[ -n "$capture" ] && options+=(-DDEPOSIT -I "$include")
iverilog "${options[@]}" -o "$out/play.vvp" "${models[@]}" "$netlist" "$bench" > "$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || grep -q ': error:' "$out/compile.log"; then
    grep -v 'sorry:' "$out/compile.log" | tail -n 20
    fail "iverilog stopped, see $out/compile.log"
fi
grep -q 'will not be driven' "$out/compile.log" && fail "$(iverilog -V 2>&1 | head -n 1) cannot run the cell models"

# up to three runs at a time
for run in "${runs[@]}"; do
    name=${run%%=*}
    files=${run#*=}
    tap=${files%%,*}
    scan=""
    [[ "$files" == *,* ]] && scan=${files#*,}
    arguments=(+tap="$tap")
    [ -n "$scan" ] && arguments+=(+scan="$scan")
    [ -n "$capture" ] && arguments+=(+captured="$capture")
    for file in "$tap" $scan; do
        [ -f "$file" ] || fail "missing vector file $file"
    done
    while [ "$(jobs -rp | wc -l)" -ge 3 ]; do
        wait -n
    done
    ( run_start=$(date +%s)
      timeout 3600 vvp -n "$out/play.vvp" "${arguments[@]}" > "$out/$name.log" 2>&1
      echo "vvp exit $? after $(( $(date +%s) - run_start )) s" >> "$out/$name.log" ) &
done
wait

failed=0
for run in "${runs[@]}"; do
    name=${run%%=*}
    if [ -n "$capture" ]; then
        result=$(grep '^CAPTURE WRITTEN' "$out/$name.log" | tail -n 1)
        [ -n "$result" ] && [ -s "$capture" ] || failed=1
    else
        grep '^MISS' "$out/$name.log" | head -n 10
        result=$(grep '^VECTORS ' "$out/$name.log" | tail -n 1)
        [[ "$result" == "VECTORS PASS"* ]] || failed=1
    fi
    echo "$name: ${result:-no result, see $out/$name.log} ($(tail -n 1 "$out/$name.log"))"
done
echo "run time $(( $(date +%s) - start )) s"
exit $failed
