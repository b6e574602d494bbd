#!/bin/bash
# usage: eco/bench.sh --netlist FILE.v --bench FILE.sv [--models kit|liberty] [--test NAME]...
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

fail() {
    echo "ECO BENCH FAIL: $*"
    exit 1
}

netlist=""
bench=""
models_from=kit
tests=()
while [ $# -gt 0 ]; do
    [ $# -ge 2 ] || fail "$1 needs a value"
    case "$1" in
        --netlist) netlist=$2 ;;
        --bench) bench=$2 ;;
        --models) models_from=$2 ;;
        --test) tests+=("$2") ;;
        *) fail "unknown argument $1" ;;
    esac
    shift 2
done
[ -n "$netlist" ] || fail "no --netlist"
[ -n "$bench" ] || fail "no --bench"
[ ${#tests[@]} -gt 0 ] || tests=(registers)

case "$models_from" in
    kit) needed=(iverilog vvp) ;;
    liberty) needed=(verilator python3) ;;
    *) fail "unknown model set $models_from, give kit or liberty" ;;
esac
for tool in "${needed[@]}"; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
out=$(dirname "$netlist")/bench_$models_from
mkdir -p "$out" || fail "cannot create $out"
start=$(date +%s)

# Icarus runs the kit's Verilog models as they are, with 0.1 ns on every flop output as tests/mbist/run.sh has
# them, since zero-delay outputs let a flop behind more clock buffers take its neighbour's new value. Verilator
# 5.046 ignores $recrem, which drives the delayed reset of every resettable kit flop, so those flops stay in
# reset, and with $recrem rewritten as $setuphold its registers run had not ended after 40 minutes. Verilator
# runs the Liberty models of tests/power/run.sh.
libs=$PDK_ROOT/ihp-sg13g2/libs.ref
sram_models=(
    "$libs/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x16_c2_bm_bist.v"
    "$libs/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
case "$models_from" in
    kit)
        cells=$libs/sg13g2_stdcell/verilog/sg13g2_stdcell.v
        [ -f "$cells" ] || fail "missing file $cells"
        sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #0.1 (\2, /' "$cells" > "$out/sg13g2_stdcell_delayed.v"
        grep -q 'buf #0.1 (Q, ' "$out/sg13g2_stdcell_delayed.v" || fail "no flop output found in $cells"
        models=("$libs/sg13g2_io/verilog/sg13g2_io.v" "$libs/sg13g2_stdcell/verilog/sg13g2_udp.v"
            "$out/sg13g2_stdcell_delayed.v")
        ;;
    liberty)
        python3 tests/power/cells.py "$netlist" "$out/cells.v" \
            "$libs/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
            "$libs/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib" > "$out/cells.log" 2>&1 \
            || fail "no cell models, see $out/cells.log"
        models=("$out/cells.v")
        ;;
esac
models+=("${sram_models[@]}" tests/power/bondpad_70x70.v)
for file in "${models[@]}" "$netlist" "$bench"; do
    [ -f "$file" ] || fail "missing file $file"
done

# build
if [ "$models_from" = kit ]; then
    rm -f "$out/bench.vvp"
    iverilog -g2012 -DFUNCTIONAL -s clary_bdm_tb -o "$out/bench.vvp" "${models[@]}" "$netlist" "$bench" \
        > "$out/build.log" 2>&1
    if [ $? -ne 0 ] || [ ! -f "$out/bench.vvp" ] || grep -q ': error:' "$out/build.log"; then
        grep -v 'sorry:' "$out/build.log" | head -n 20
        fail "iverilog stopped, see $out/build.log"
    fi
    # older Icarus leaves the delayed nets of the timing checks undriven, so no kit flop would clock
    if grep -q 'will not be driven' "$out/build.log"; then
        fail "$(iverilog -V 2>&1 | head -n 1) cannot run the cell models, Icarus 13 or later is needed"
    fi
    simulator=(vvp -n "$out/bench.vvp")
else
    # -O0 compiles several times faster while the runs stay short
    rm -f "$out/obj/bench"
    verilator --binary -j "${THREADS:-4}" --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint \
        -Wno-style --top-module clary_bdm_tb --Mdir "$out/obj" -o bench -CFLAGS -O0 "${models[@]}" "$netlist" \
        "$bench" > "$out/build.log" 2>&1
    if [ $? -ne 0 ] || [ ! -x "$out/obj/bench" ]; then
        grep '%Error' "$out/build.log" | head -n 20
        fail "no simulator, see $out/build.log"
    fi
    simulator=("$out/obj/bench")
fi
echo "build with the $models_from models $(( $(date +%s) - start )) s"

# a run passes as the sign-off reads the bench: BENCH PASS last of its verdicts, and no BENCH FAIL
failed=0
for test in "${tests[@]}"; do
    log=$out/$test.log
    step=$(date +%s)
    timeout 3600 "${simulator[@]}" +test="$test" > "$log" 2>&1
    status=$?
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
        echo "pass $test: $(grep -m 1 "^test $test done" "$log"), $(( $(date +%s) - step )) s"
    else
        grep -m 5 '^ERROR' "$log"
        summary=$(grep -m 1 "^test $test done" "$log")
        echo "FAIL $test: exit $status, ${verdict:-no verdict}, ${summary:-no summary line}, see $log"
        failed=1
    fi
done
echo "run time $(( $(date +%s) - start )) s"
if [ $failed -ne 0 ]; then
    echo "ECO BENCH FAIL with the $models_from models"
    exit 1
fi
echo "ECO BENCH PASS with the $models_from models"
