#!/bin/bash
# usage: tests/xcheck/run.sh [--netlist FILE]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

fail() {
    echo "XCHECK FAIL: $*"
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

# kit models
libs=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
    "$libs/sg13g2_io/verilog/sg13g2_io.v"
    "$libs/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$libs/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$libs/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x16_c2_bm_bist.v"
    "$libs/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

# design, either the RTL or a netlist of clary_bdm
if [ -n "$netlist" ]; then
    design=("$netlist" tests/xcheck/bondpad_70x70.v)
    out=${BUILD:-build}/xcheck/$(basename "$netlist" .v)
else
    mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
        || fail "cannot read design.json"
    out=${BUILD:-build}/xcheck/rtl
fi
bench=tests/xcheck/clary_bdm_xcheck_tb.sv

for file in "${models[@]}" "${design[@]}" "$bench"; do
    [ -f "$file" ] || fail "missing file $file"
done

mkdir -p "$out" || fail "cannot create $out"

# compile, then simulate
iverilog -g2012 -DFUNCTIONAL -s clary_bdm_xcheck_tb -o "$out/xcheck.vvp" \
    "${models[@]}" "${design[@]}" "$bench" > "$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || grep -q ': error:' "$out/compile.log"; then
    grep -v 'sorry:' "$out/compile.log" | tail -n 20
    fail "iverilog stopped, see $out/compile.log"
fi

# older Icarus releases leave the delayed copies of $setuphold undriven, so every kit flop
# and clock gate would see z on its clock
if grep -q 'will not be driven' "$out/compile.log"; then
    fail "$(iverilog -V 2>&1 | head -n 1) cannot run the cell models, Icarus 13 or later is needed"
fi

timeout 600 vvp -n "$out/xcheck.vvp" > "$out/sim.log" 2>&1
status=$?
grep '^ERROR' "$out/sim.log"
result=$(grep '^XCHECK ' "$out/sim.log" | tail -n 1)
echo "${result:-XCHECK FAIL: no result from vvp (exit $status), see $out/sim.log}"
[ $status -eq 0 ] && [[ "$result" == "XCHECK PASS"* ]]
