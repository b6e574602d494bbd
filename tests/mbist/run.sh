#!/bin/bash
# usage: tests/mbist/run.sh [--netlist FILE]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

fail() {
    echo "MBIST FAIL: $*"
    exit 1
}

netlist=""
while [ $# -gt 0 ]; do
    case "$1" in
        --netlist) [ $# -ge 2 ] || fail "--netlist needs a file"; netlist=$2; shift 2 ;;
        *) fail "unknown argument $1" ;;
    esac
done

for tool in iverilog vvp python3; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
start=$(date +%s)

# design, either the RTL or a netlist of clary_bdm
libs=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$libs/sg13g2_stdcell/verilog/sg13g2_stdcell.v
if [ -n "$netlist" ]; then
    [ -f "$netlist" ] || fail "missing netlist $netlist"
    out=${BUILD:-build}/mbist/$(basename "$netlist" .v)
    design=("$netlist" tests/xcheck/bondpad_70x70.v)
else
    out=${BUILD:-build}/mbist/rtl
    mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
        || fail "cannot read design.json"
fi
mkdir -p "$out" || fail "cannot create $out"

# the eight macros, in fail bit order
if [ -n "$netlist" ]; then
    python3 tests/mbist/find_macros.py "$out/macros.svh" --netlist "$netlist" > "$out/macros.log"
else
    python3 tests/mbist/find_macros.py "$out/macros.svh" --rtl "${design[@]}" > "$out/macros.log"
fi
status=$?
cat "$out/macros.log"
[ $status -eq 0 ] || fail "the SRAM macros of the list were not all found"

# kit models, the cells copied with 0.1 ns on every flop output. With zero-delay outputs, a flop behind
# more clock buffers than its neighbour can take the neighbour's new value, since buffers add only delta cycles.
[ -f "$cells" ] || fail "missing file $cells"
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #0.1 (\2, /' "$cells" > "$out/sg13g2_stdcell_delayed.v"
grep -q 'buf #0.1 (Q, ' "$out/sg13g2_stdcell_delayed.v" || fail "no flop output found in $cells"
models=(
    "$libs/sg13g2_io/verilog/sg13g2_io.v"
    "$out/sg13g2_stdcell_delayed.v"
    "$libs/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$libs/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x16_c2_bm_bist.v"
    "$libs/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
bench=tests/mbist/clary_bdm_mbist_tb.sv

for file in "${models[@]}" "${design[@]}" "$bench"; do
    [ -f "$file" ] || fail "missing file $file"
done

# compile, then simulate
iverilog -g2012 -DFUNCTIONAL -I "$out" -s clary_bdm_mbist_tb -o "$out/mbist.vvp" \
    "${models[@]}" "${design[@]}" "$bench" > "$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || grep -q ': error:' "$out/compile.log"; then
    grep -v 'sorry:' "$out/compile.log" | tail -n 20
    fail "iverilog stopped, see $out/compile.log"
fi
if grep -q 'will not be driven' "$out/compile.log"; then
    fail "$(iverilog -V 2>&1 | head -n 1) cannot run the cell models, Icarus 13 or later is needed"
fi
grep -q 'evaluated once' "$out/compile.log" && fail "a fault force would act only once, see $out/compile.log"

timeout 7200 vvp -n "$out/mbist.vvp" > "$out/sim.log" 2>&1
status=$?
grep '^ERROR\|^march' "$out/sim.log" | head -n 60
result=$(grep '^MBIST ' "$out/sim.log" | tail -n 1)
echo "${result:-MBIST FAIL: no result from vvp (exit $status), see $out/sim.log}"
echo "run time $(( $(date +%s) - start )) s"
[ $status -eq 0 ] && [[ "$result" == "MBIST PASS"* ]]
